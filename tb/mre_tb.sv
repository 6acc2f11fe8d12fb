// Engine testbench

`timescale 1ns / 1ps

module mre_tb;

  import mre_ref_pkg::*;

  // Run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  real drive_ns;

  // Ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [255:0] in_desc;
  logic in_ready;
  logic eg0_valid;
  logic [255:0] eg0_desc;
  logic eg0_ready;
  logic eg1_valid;
  logic [255:0] eg1_desc;
  logic eg1_ready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  mre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_desc(in_desc),
    .in_ready(in_ready),
    .eg0_valid(eg0_valid),
    .eg0_desc(eg0_desc),
    .eg0_ready(eg0_ready),
    .eg1_valid(eg1_valid),
    .eg1_desc(eg1_desc),
    .eg1_ready(eg1_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mre_ref_model model;

  // Bench state
  longint cycle;
  longint reg_cycle;
  int errors;
  bit checking;
  bit core_in_reset;
  bit register_in_reset;
  longint core_release_cycle;
  bit ready_seen;
  longint ready_rise_cycle;
  real core_release_ns;
  real core_assert_ns;
  int ready_percent [2];
  int gap_percent;
  int withdraw_percent;
  int active_lists;
  int last_ack_cycles;
  real last_ack_ns;
  bit ack_may_wait;
  int group_write_serial [4];

  typedef struct {
    bit idle;
    logic [255:0] descriptor;
  } ingress_item_t;
  ingress_item_t ingress_queue [$];

  // Egress monitor state
  logic previous_valid [2];
  logic [255:0] previous_desc [2];
  logic previous_taken [2];
  int transfers_total;

  // Sequence numbers and allocators
  logic [63:0] next_sequence [4][256];
  int node_next [4];
  int slot_next [4];
  int handle_serial;

  localparam int ACK_LIMIT = 40;

  // Copies of one slice that the spine can hold with both ports stalled: its return register, four return
  // entries and one egress port, since the other port takes no later copy of that slice
  localparam int SPINE_COPIES = 6;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR: %s", text);
  endfunction

  // Options and initial values
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    reg_period_ns = 5.0;
    reg_phase_ns = 1.37;
    drive_ns = period_ns * 0.2;
    void'($urandom(seed));
    cycle = 0;
    reg_cycle = 0;
    errors = 0;
    checking = 0;
    core_in_reset = 1;
    register_in_reset = 1;
    core_release_cycle = 0;
    ready_seen = 0;
    ready_rise_cycle = 0;
    core_release_ns = 0;
    core_assert_ns = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    gap_percent = 0;
    withdraw_percent = 0;
    ack_may_wait = 0;
    for (int s = 0; s < 4; s++) group_write_serial[s] = 0;
    active_lists = mre_pkg::ACTIVE_LISTS;
    transfers_total = 0;
    handle_serial = 0;
    for (int s = 0; s < 4; s++) begin
      node_next[s] = 0;
      slot_next[s] = 0;
      for (int i = 0; i < 256; i++) next_sequence[s][i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      previous_valid[p] = 0;
      previous_desc[p] = '0;
      previous_taken[p] = 0;
    end
    model = new();
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    in_valid = 0;
    in_desc = '0;
    eg0_ready = 0;
    eg1_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Start the clocks once the period is known
    fork
      forever begin
        #(period_ns / 2.0) clk = 1;
        #(period_ns / 2.0) clk = 0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0) reg_clk = 1;
          #(reg_period_ns / 2.0) reg_clk = 0;
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 600000;
    #1;
    while (cycle < limit) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Ingress driver

  initial begin
    bit taken;
    ingress_item_t item;
    @(posedge clk);
    void'($urandom(seed + 1));
    forever begin
      @(posedge clk);
      taken = in_valid && in_ready && rst_n;
      #(drive_ns);
      if (taken && ingress_queue.size() > 0 && !ingress_queue[0].idle && ingress_queue[0].descriptor == in_desc)
        void'(ingress_queue.pop_front());
      else if (ingress_queue.size() > 0 && ingress_queue[0].idle)
        void'(ingress_queue.pop_front());

      // Withdraw the offered descriptor now and then
      if (in_valid && !taken && withdraw_percent > 0 && ingress_queue.size() > 1
          && !ingress_queue[1].idle && ($urandom % 100) < withdraw_percent) begin
        item = ingress_queue[0];
        ingress_queue[0] = ingress_queue[1];
        ingress_queue[1] = item;
      end

      if (core_in_reset) begin
        in_valid = $urandom % 2;
        in_desc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else if (ingress_queue.size() == 0 || ingress_queue[0].idle) begin
        in_valid = 0;
        in_desc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        in_valid = 0;
      end else begin
        in_valid = 1;
        in_desc = ingress_queue[0].descriptor;
      end
    end
  end

  // Egress ready patterns
  initial begin
    @(posedge clk);
    void'($urandom(seed + 2));
    forever begin
      @(posedge clk);
      #(drive_ns);
      eg0_ready = ($urandom % 100) < ready_percent[0];
      eg1_ready = ($urandom % 100) < ready_percent[1];
    end
  end

  // One ready edge on both ports, then both stalled again
  task automatic egress_pulse();
    @(posedge clk);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    @(posedge clk);
    ready_percent[0] = 0;
    ready_percent[1] = 0;
  endtask

  // Core-side monitor

  function automatic int slice_of_copy(input logic [255:0] copy);
    int serial;
    serial = model.serial_of(copy[223:192]);
    if (serial < 0) return -1;
    return model.records[serial].slice;
  endfunction

  always @(posedge clk) begin
    logic valid [2];
    logic ready [2];
    logic [255:0] desc [2];
    bit taken [2];
    bit loaded [2];
    int first;
    int second;
    int slice_a;
    int slice_b;
    cycle <= cycle + 1;
    valid[0] = eg0_valid;
    valid[1] = eg1_valid;
    ready[0] = eg0_ready;
    ready[1] = eg1_ready;
    desc[0] = eg0_desc;
    desc[1] = eg1_desc;
    if (checking) begin
      if (!rst_n) begin
        if (in_ready !== 1'b0 || eg0_valid !== 1'b0 || eg1_valid !== 1'b0)
          fail($sformatf("cycle %0d: rst_n low but in_ready %b eg0_valid %b eg1_valid %b", cycle, in_ready, eg0_valid,
                         eg1_valid));
        previous_valid[0] <= 0;
        previous_valid[1] <= 0;
      end else begin
        if ($isunknown({in_ready, eg0_valid, eg1_valid}))
          fail($sformatf("cycle %0d: unknown in_ready or egress valid", cycle));
        if (in_ready && !ready_seen) begin
          ready_seen = 1;
          ready_rise_cycle = cycle;
        end

        // Descriptor accepted
        if (in_valid && in_ready)
          void'(model.accept(in_desc, cycle));

        // Valid held and copy unchanged until taken
        for (int p = 0; p < 2; p++) begin
          if (previous_valid[p] && !previous_taken[p]) begin
            if (!valid[p])
              fail($sformatf("cycle %0d: eg%0d_valid dropped before its transfer", cycle, p));
            else if (desc[p] !== previous_desc[p])
              fail($sformatf("cycle %0d: eg%0d_desc changed before its transfer", cycle, p));
          end
          taken[p] = valid[p] && ready[p];
          loaded[p] = valid[p] && (!previous_valid[p] || previous_taken[p]);
        end

        // No copy of a slice loaded while an older one of that slice waits at the other port
        for (int p = 0; p < 2; p++) begin
          if (loaded[p] && valid[1 - p] && !loaded[1 - p]) begin
            slice_a = slice_of_copy(desc[p]);
            slice_b = slice_of_copy(desc[1 - p]);
            if (slice_a >= 0 && slice_a == slice_b)
              fail($sformatf("cycle %0d: eg%0d loaded a copy of slice %0d while an older one waits at eg%0d", cycle, p,
                             slice_a, 1 - p));
          end
        end

        // Copies transferred, in an order that keeps list order within one edge
        first = 0;
        second = 1;
        if (taken[0] && taken[1]) begin
          if (desc[0][223:192] == desc[1][223:192]) begin
            if (!model.is_next(desc[0]) && model.is_next(desc[1])) begin
              first = 1;
              second = 0;
            end
          end else if (model.serial_of(desc[1][223:192]) < model.serial_of(desc[0][223:192])) begin
            first = 1;
            second = 0;
          end
        end
        if (taken[first]) model.copy_seen(first, desc[first], cycle);
        if (taken[second]) model.copy_seen(second, desc[second], cycle);
        transfers_total <= transfers_total + int'(taken[0]) + int'(taken[1]);

        for (int p = 0; p < 2; p++) begin
          previous_valid[p] <= valid[p];
          previous_desc[p] <= desc[p];
          previous_taken[p] <= taken[p];
        end
      end
    end
  end

  // Register-side monitor

  logic previous_ack;
  initial previous_ack = 0;

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (checking) begin
      if (!reg_rst_n && register_in_reset) begin
        if (reg_ack !== 1'b0)
          fail($sformatf("reg cycle %0d: reg_ack high during reg_rst_n", reg_cycle));
      end else if (reg_rst_n) begin
        if ($isunknown(reg_ack))
          fail($sformatf("reg cycle %0d: reg_ack unknown", reg_cycle));
        if (reg_ack && !previous_ack && !reg_req)
          fail($sformatf("reg cycle %0d: reg_ack rose without a request", reg_cycle));

        // An access done just before a core reset may still be acknowledged while its done level crosses
        if (reg_ack && !previous_ack && !rst_n && $realtime - core_assert_ns > 4 * reg_period_ns)
          fail($sformatf("reg cycle %0d: reg_ack rose while the core is in reset", reg_cycle));
      end
    end
    previous_ack <= reg_ack;
  end

  // Register master

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    bit group_write;
    bit may_wait;

    // A group write may wait for the lists that were running at the previous group write of its slice
    group_write = write && address[13:12] != 2'b11 && address[13:0] >= 14'h1400 && address[13:0] < 14'h1500;
    may_wait = ack_may_wait || (group_write && model.owed_before(address[15:14], group_write_serial[address[15:14]]));
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited == ACK_LIMIT + 1 && !may_wait)
        fail($sformatf("register %s of %h: no reg_ack after %0d reg_clk cycles", write ? "write" : "read", address,
                       ACK_LIMIT));
      if (waited > 20000) begin
        fail($sformatf("register access to %h never acknowledged", address));
        $display("BENCH FAIL");
        $error("register port hangs");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if ($isunknown(reg_rdata))
      fail($sformatf("register %s of %h: reg_rdata unknown", write ? "write" : "read", address));
    last_ack_cycles = waited;
    last_ack_ns = $realtime;
    if (write && reg_rdata !== 32'd0)
      fail($sformatf("register write of %h: reg_rdata %h with reg_ack, expected 0", address, reg_rdata));
    if (write) model.register_write(address, data);
    if (group_write) group_write_serial[address[15:14]] = model.records.size();
    #1;
    reg_req = 0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited == ACK_LIMIT + 1)
        fail($sformatf("register access to %h: reg_ack still high %0d cycles after reg_req fell", address, ACK_LIMIT));
    end while (reg_ack !== 1'b0 && waited < 20000);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    register_access(0, address, 32'd0, data);
  endtask

  // Read and compare with the model where it knows the value
  task automatic read_check(input logic [15:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    read_register(address, data);
    model.expected_read(address, expected, mask);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("register read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Table helpers

  function automatic logic [15:0] slice_address(input int slice, input logic [13:0] cfg);
    return {slice[1:0], cfg};
  endfunction

  function automatic logic [9:0] group_of(input int slice, input int index);
    logic [7:0] i;
    logic [1:0] low;
    i = index[7:0];
    low = slice[1:0] ^ i[1:0] ^ i[3:2] ^ i[5:4] ^ i[7:6];
    return {i, low};
  endfunction

  function automatic logic [31:0] group_entry(input logic [9:0] head, input int count, input bit enable);
    return {9'($urandom), enable, count[11:0], head};
  endfunction

  function automatic logic [63:0] node_entry(input logic [7:0] template0, input logic [15:0] tag0,
                                             input logic [7:0] template1, input logic [15:0] tag1,
                                             input logic [9:0] next);
    return {6'($urandom), next, tag1, template1, tag0, template0};
  endfunction

  function automatic logic [255:0] random_template();
    logic [255:0] value;
    value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    value[191:188] = 4'd6;
    value[143:136] = 8'd50;
    return value;
  endfunction

  task automatic write_template(input int slice, input int index, input logic [255:0] value, input bit full);
    for (int w = full ? 0 : 4; w < 8; w++)
      write_register(slice_address(slice, 14'(index * 8 + w)), value[32 * w +: 32]);
  endtask

  task automatic write_node(input int slice, input int node, input logic [63:0] value);
    write_register(slice_address(slice, 14'(14'h0800 + node * 2)), value[31:0]);
    write_register(slice_address(slice, 14'(14'h0800 + node * 2 + 1)), value[63:32]);
  endtask

  task automatic write_window(input int slice, input int slot, input logic [127:0] value);
    for (int w = 0; w < 4; w++)
      write_register(slice_address(slice, 14'(14'h1000 + slot * 4 + w)), value[32 * w +: 32]);
  endtask

  // Commit a window from the staged words, which must hold the low words already
  task automatic write_window_last(input int slice, input int slot, input logic [31:0] word);
    write_register(slice_address(slice, 14'(14'h1000 + slot * 4 + 3)), word);
  endtask

  task automatic write_group(input int slice, input int index, input logic [31:0] value);
    write_register(slice_address(slice, 14'(14'h1400 + index)), value);
  endtask

  // Templates 0 to count-1 of a slice, the first few in full and the rest through the staged low words
  task automatic program_templates(input int slice, input int count, input int full_count);
    for (int t = 0; t < count; t++)
      write_template(slice, t, random_template(), t < full_count);
  endtask

  // A list of the given receivers, with random templates below template_count and unique tags
  task automatic program_list(input int slice, input int receivers, input int template_count, input int tag_base,
                              output logic [9:0] head);
    int nodes;
    int first;
    logic [9:0] next;
    nodes = (receivers + 1) / 2;
    if (nodes == 0) nodes = 1;
    first = node_next[slice];
    node_next[slice] += nodes;
    head = first[9:0];
    for (int n = 0; n < nodes; n++) begin
      next = (n == nodes - 1) ? 10'($urandom) : 10'(first + n + 1);
      write_node(slice, first + n, node_entry($urandom % template_count, 16'(tag_base + 2 * n), $urandom % template_count,
                                             16'(tag_base + 2 * n + 1), next));
    end
  endtask

  // Fresh window for a new slot of the slice
  task automatic program_slot(input int slice, output int slot, input logic [63:0] high, input logic [63:0] bitmap);
    slot = slot_next[slice];
    slot_next[slice]++;
    write_window(slice, slot, {bitmap, high});
    next_sequence[slice][slot] = high + 1;
  endtask

  function automatic logic [255:0] make_descriptor(input logic [9:0] group, input int slot, input logic [63:0] sequence_number,
                                                   input logic [15:0] length);
    logic [255:0] value;
    logic [31:0] handle;
    value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    handle_serial++;
    handle = {16'($urandom), 16'(handle_serial)};
    value[9:0] = group;
    value[17:10] = slot[7:0];
    value[81:18] = sequence_number;
    value[113:82] = handle;
    value[129:114] = length;
    return value;
  endfunction

  function automatic void send(input logic [255:0] descriptor);
    ingress_item_t item;
    item.idle = 0;
    item.descriptor = descriptor;
    ingress_queue.push_back(item);
  endfunction

  function automatic void send_idle(input int cycles);
    ingress_item_t item;
    item.idle = 1;
    item.descriptor = '0;
    for (int i = 0; i < cycles; i++) ingress_queue.push_back(item);
  endfunction

  // Next fresh descriptor of a slot
  function automatic logic [255:0] fresh(input logic [9:0] group, input int slot);
    logic [1:0] slice;
    slice = slice_of(group);
    next_sequence[slice][slot]++;
    return make_descriptor(group, slot, next_sequence[slice][slot] - 1, 16'($urandom));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ingress_empty();
    while (ingress_queue.size() > 0 || in_valid) @(posedge clk);
  endtask

  // Wait until every descriptor has sent its copies, then close the records
  task automatic drain(input string step, input int limit);
    int waited;
    wait_ingress_empty();
    waited = 0;
    while (model.copies_owed() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    if (model.settle(cycle) > 0)
      fail($sformatf("%s: copies missing after %0d cycles", step, limit));
  endtask

  // Counters of every slice and of the spine, with the engine idle
  task automatic check_counters(input string step);
    logic [31:0] data;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 5; k++)
        read_check(slice_address(s, 14'(14'h2003 + k)));
      read_register(slice_address(s, 14'h2000), data);
      if (data[2:0] !== 3'd0 || data[6:4] !== 3'd0)
        fail($sformatf("%s: slice %0d STATUS %h while idle", step, s, data));
    end
    read_check(16'h3004);
    read_check(16'h3005);
    read_register(16'h3000, data);
    if (data[3:0] !== 4'd0)
      fail($sformatf("%s: spine STATUS %h while idle", step, data));
    $display("%s: counters checked, %0d descriptors and %0d copies so far", step, model.records.size(),
             model.copies_checked);
  endtask

  // Resets

  task automatic core_reset(input int cycles);
    // Assert away from the edge, so the checks see a clean level
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 0;
    core_in_reset = 1;
    core_assert_ns = $realtime;
    model.core_reset(cycle);
    ingress_queue.delete();
    repeat (cycles) @(posedge clk);
    #(drive_ns / 2);
    rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    ready_seen = 0;
    core_release_ns = $realtime;
  endtask

  // Wait for in_ready after a core reset, and check the bound
  task automatic wait_in_ready();
    int waited;
    waited = 0;
    while (!ready_seen && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!ready_seen)
      fail("in_ready never rose after rst_n");
    else if (ready_rise_cycle - core_release_cycle > 12)
      fail($sformatf("in_ready rose %0d cycles after rst_n, expected at most 12", ready_rise_cycle - core_release_cycle));
  endtask

  task automatic register_reset(input int cycles);
    @(posedge reg_clk);
    #2.1;
    reg_rst_n = 0;
    #0.1;
    register_in_reset = 1;
    reg_req = 0;
    repeat (cycles) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    register_in_reset = 0;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    reg_rst_n = 0;
    core_in_reset = 1;
    register_in_reset = 1;
    reg_req = $urandom;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    repeat (40) @(posedge clk);
    checking = 1;
    repeat (12) @(posedge reg_clk);
    #1;
    reg_req = 0;
    repeat (2) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    register_in_reset = 0;
    @(posedge clk);
    #(drive_ns / 2);
    rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    ready_seen = 0;
    core_release_ns = $realtime;
    model.core_reset(cycle);
    wait_in_ready();
    $display("reset released at cycle %0d, in_ready after %0d cycles", core_release_cycle, cycle - core_release_cycle);
  endtask

  // Tests

  `include "mre_tb_tests.svh"

  initial begin
    #0.01;
    void'($urandom(seed + 3));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "replay": test_replay();
      "order": test_order();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "sensor": test_sensor();
      "resets": test_resets();
      "full_group": test_full_group();
      "soak": test_soak();
      "model_cases": test_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    errors += model.errors;
    $display("test %s: %0d descriptors, %0d copies checked, %0d errors", test_name, model.records.size(),
             model.copies_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
