// Slice unit testbench

`timescale 1ns / 1ps

module slice_tb;

  import mre_pkg::*;

  localparam int MAX_DESCRIPTORS = 8192;
  localparam int TEMPLATES = 32;
  localparam int GROUPS = 16;
  localparam int SLOTS = 8;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         wake;
  logic         in_valid;
  logic [127:0] in_desc;
  logic         in_credit;
  logic         out_valid;
  logic [255:0] out_desc;
  logic         out_credit;
  logic         cfg_req;
  logic         cfg_write;
  logic [13:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         busy;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mre_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wake       (wake),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_desc   (out_desc),
    .out_credit (out_credit),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .busy       (busy),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  longint cycle;
  int     errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Table contents as written
  logic [255:0] template_table [256];
  logic [63:0]  node_table [1024];
  logic [31:0]  group_table [256];
  logic [127:0] window_table [256];

  // Descriptors sent and the copies expected of them
  logic [255:0] expected [$];
  int           record_first [MAX_DESCRIPTORS];
  int           record_count [MAX_DESCRIPTORS];
  int           record_sent [MAX_DESCRIPTORS];
  int           record_index [MAX_DESCRIPTORS];
  bit           record_either [MAX_DESCRIPTORS];
  int           record_other_first [MAX_DESCRIPTORS];
  int           record_other_count [MAX_DESCRIPTORS];
  bit           record_lost [MAX_DESCRIPTORS];
  longint       record_sent_cycle [MAX_DESCRIPTORS];
  longint       record_first_copy [MAX_DESCRIPTORS];
  longint       record_last_copy [MAX_DESCRIPTORS];
  int           records;
  int unsigned  expect_accepted;
  int unsigned  expect_replayed;
  int unsigned  expect_stale;
  int unsigned  expect_disabled;
  int unsigned  copies_seen;
  int unsigned  copies_total;

  // Credits held by the testbench
  int ingress_credits;
  int egress_credits;
  int spine_queue;
  int spine_drain_percent;
  bit wake_always;
  bit wake_request;

  assign wake = wake_always || wake_request;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Model the anti-replay check
  function automatic int window_check(input int slot, input logic [63:0] sequence_number, input bit commit);
    logic [127:0] window;
    logic [63:0] high;
    logic [63:0] bitmap;
    logic [63:0] distance;
    window = window_table[slot];
    high = window[63:0];
    bitmap = window[127:64];
    if (sequence_number > high) begin
      distance = sequence_number - high;
      bitmap = (distance >= 64) ? 64'd1 : ((bitmap << distance[5:0]) | 64'd1);
      if (commit) begin
        window_table[slot] = {bitmap, sequence_number};
      end
      return 0;
    end
    distance = high - sequence_number;
    if (distance >= 64) begin
      return 2;
    end
    if (bitmap[distance[5:0]]) begin
      return 1;
    end
    bitmap[distance[5:0]] = 1'b1;
    if (commit) begin
      window_table[slot] = {bitmap, high};
    end
    return 0;
  endfunction

  // Build the copies of one descriptor
  function automatic int add_copies(input logic [31:0] entry, input logic [31:0] handle, input logic [15:0] length);
    logic [9:0] node;
    int count;
    logic [63:0] word;
    logic [7:0] template_index;
    logic [15:0] tag;
    logic [255:0] template_word;
    logic [255:0] copy;
    node = entry[9:0];
    count = int'(entry[21:10]);
    for (int k = 0; k < count; k++) begin
      word = node_table[node];
      template_index = (k % 2 == 0) ? word[7:0] : word[31:24];
      tag = (k % 2 == 0) ? word[23:8] : word[47:32];
      template_word = template_table[template_index];
      copy = '0;
      copy[191:0] = template_word[191:0];
      copy[159:144] = template_word[159:144] + length;
      copy[223:192] = handle;
      copy[239:224] = tag;
      copy[254:240] = template_word[206:192];
      copy[255] = (k == count - 1);
      expected.push_back(copy);
      if (k % 2 == 1) begin
        node = word[57:48];
      end
    end
    return count;
  endfunction

  // Wait for a clock edge and drive after it
  task automatic step(input int cycles = 1);
    if (cycles > 0) begin
      repeat (cycles) @(posedge clk);
      #0.1;
    end
  endtask

  // Register access through the slice port
  int longest_access;

  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, input int limit = 12);
    int waited;
    wake_request = 1'b1;
    step(2);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    step();
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;

    // Drop wake once the request is taken, since the slice's busy must keep its own clock
    wake_request = 1'b0;
    waited = 1;
    while (cfg_ack !== 1'b1) begin
      step();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no cfg_ack for address %h", address));
        break;
      end
    end
    rdata = cfg_rdata;
    if (waited > limit) begin
      fail($sformatf("access to %h took %0d cycles", address, waited));
    end
    if (waited > longest_access && limit <= 12) begin
      longest_access = waited;
    end
    if (write && cfg_rdata !== 32'd0) begin
      fail("cfg_rdata not 0 on a write");
    end
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data, input int limit = 12);
    logic [31:0] unused;
    access(1'b1, address, data, unused, limit);
  endtask

  task automatic check_register(input logic [13:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] rdata;
    access(1'b0, address, 32'd0, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("read %h gave %h, expected %h", address, rdata, value));
    end
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] rdata);
    access(1'b0, address, 32'd0, rdata);
  endtask

  // Table writes, a word at a time
  task automatic write_template(input int index, input logic [255:0] word);
    for (int w = 0; w < 8; w++) begin
      write_register(14'(index * 8 + w), word[w * 32 +: 32]);
    end
    template_table[index] = word;
  endtask

  task automatic write_node(input int node, input logic [63:0] word);
    write_register(14'h0800 + 14'(node * 2), word[31:0]);
    write_register(14'h0800 + 14'(node * 2 + 1), word[63:32]);
    node_table[node] = word;
  endtask

  task automatic write_window(input int slot, input logic [127:0] word);
    for (int w = 0; w < 4; w++) begin
      write_register(14'h1000 + 14'(slot * 4 + w), word[w * 32 +: 32]);
    end
    window_table[slot] = word;
  endtask

  task automatic write_group(input int index, input logic [9:0] head, input int count, input bit enable,
                             input int limit = 12);
    logic [31:0] entry;
    entry = {9'd0, enable, 12'(count), head};
    write_register(14'h1400 + 14'(index), entry, limit);
    group_table[index] = entry;
  endtask

  // Send one descriptor when a credit is held
  function automatic int new_record(input int index, input int slot, input logic [63:0] sequence_number,
                                    input logic [15:0] length, input bit either,
                                    input bit other_valid = 1'b0, input logic [31:0] other_entry = '0);
    int id;
    int verdict;
    logic [31:0] entry;
    id = records;
    records++;
    entry = group_table[index];
    record_index[id] = index;
    record_either[id] = either;
    record_lost[id] = 1'b0;
    record_sent[id] = 0;
    record_first[id] = expected.size();
    record_count[id] = 0;
    record_other_first[id] = 0;
    record_other_count[id] = -1;
    record_first_copy[id] = -1;
    record_last_copy[id] = -1;
    record_sent_cycle[id] = cycle;
    if (!entry[22]) begin
      expect_disabled++;
    end else begin
      verdict = window_check(slot, sequence_number, 1'b1);
      if (verdict == 0) begin
        expect_accepted++;
        record_count[id] = add_copies(entry, 32'(id), length);
        if (other_valid) begin
          record_other_first[id] = expected.size();
          record_other_count[id] = add_copies(other_entry, 32'(id), length);
        end
      end else if (verdict == 1) begin
        expect_replayed++;
      end else begin
        expect_stale++;
      end
    end
    return id;
  endfunction

  task automatic send(input int index, input int slot, input logic [63:0] sequence_number,
                      input logic [15:0] length = 16'd100, input int gap = 0);
    int id;
    while (ingress_credits == 0) begin
      step();
    end
    if (!wake_always) begin
      wake_request = 1'b1;
      step(2);
    end
    id = new_record(index, slot, sequence_number, length, 1'b0);
    in_valid = 1'b1;
    in_desc = {length, 32'(id), sequence_number, 8'(slot), 8'(index)};
    ingress_credits--;
    step();
    in_valid = 1'b0;
    in_desc = 'x;
    if (!wake_always) begin
      wake_request = 1'b0;
    end
    if (gap > 0) begin
      step(gap);
    end
  endtask

  // Take ingress credits back
  always @(posedge clk) begin
    if (rst_n && in_credit) begin
      ingress_credits++;
      if (ingress_credits > INGRESS_DEPTH) begin
        fail("more ingress credits than entries");
      end
    end
  end

  // Check each copy as it leaves
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (rst_n && out_valid) begin
      check_copy(out_desc);
    end
    if (!rst_n && reset_seen && (out_valid !== 1'b0 || in_credit !== 1'b0 || cfg_ack !== 1'b0 || busy !== 1'b0)) begin
      fail("outputs not 0 during reset");
    end
  end

  function automatic void check_copy(input logic [255:0] copy);
    int id;
    int position;
    logic [255:0] want;
    copies_seen++;
    copies_total++;
    egress_credits--;
    spine_queue++;
    if (egress_credits < 0) begin
      fail("copy sent without an output credit");
    end
    id = int'(copy[223:192]);
    if (id >= records) begin
      fail($sformatf("copy with unknown handle %0d", id));
      return;
    end
    if (record_lost[id]) begin
      return;
    end
    position = record_sent[id];

    // A descriptor that may have seen either group entry shows its choice with its first copy
    if (position == 0 && record_other_count[id] >= 0 && record_count[id] > 0
        && copy !== expected[record_first[id]]) begin
      record_first[id] = record_other_first[id];
      record_count[id] = record_other_count[id];
    end
    record_other_count[id] = -1;
    if (position >= record_count[id]) begin
      fail($sformatf("extra copy for descriptor %0d (group %0d)", id, record_index[id]));
      return;
    end
    want = expected[record_first[id] + position];
    if (copy !== want) begin
      fail($sformatf("descriptor %0d copy %0d is %h, expected %h", id, position, copy, want));
    end
    if (position == 0) begin
      record_first_copy[id] = cycle;
    end
    record_last_copy[id] = cycle;
    record_sent[id] = position + 1;

    // An earlier descriptor of the group must not still owe a copy to this receiver
    for (int other = 0; other < id; other++) begin
      if (!record_lost[other] && record_index[other] == record_index[id]
          && record_sent[other] < record_count[other]) begin
        for (int k = record_sent[other]; k < record_count[other]; k++) begin
          if (expected[record_first[other] + k][239:224] == copy[239:224]) begin
            fail($sformatf("descriptor %0d overtook descriptor %0d at tag %h", id, other, copy[239:224]));
            break;
          end
        end
        for (int k = 0; k < record_other_count[other]; k++) begin
          if (expected[record_other_first[other] + k][239:224] == copy[239:224]) begin
            fail($sformatf("descriptor %0d overtook descriptor %0d at tag %h", id, other, copy[239:224]));
            break;
          end
        end
      end
    end
  endfunction

  // Check busy from the edge that takes cfg_req to the edge that sees cfg_ack
  bit access_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_open <= 1'b0;
    end else begin
      if (access_open && busy !== 1'b1) begin
        fail("busy low while the slice holds a register access");
      end
      if (cfg_ack === 1'b1) begin
        access_open <= 1'b0;
      end else if (cfg_req === 1'b1) begin
        access_open <= 1'b1;
      end
    end
  end

  // Return output credits as the spine drains
  always @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
    end else if (spine_queue > 0 && ($urandom_range(99) < spine_drain_percent)) begin
      out_credit <= 1'b1;
      spine_queue--;
      egress_credits++;
    end else begin
      out_credit <= 1'b0;
    end
  end

  // Wait until every copy owed has arrived
  task automatic settle(input int limit = 20000);
    int waited;
    bit open;
    waited = 0;
    do begin
      open = 1'b0;
      for (int id = 0; id < records; id++) begin
        if (!record_lost[id] && !record_either[id] && record_sent[id] < record_count[id]) begin
          open = 1'b1;
        end
      end
      if (open || busy) begin
        step();
        waited++;
      end
    end while ((open || busy) && waited < limit);
    if (open) begin
      for (int id = 0; id < records; id++) begin
        if (!record_lost[id] && !record_either[id] && record_sent[id] < record_count[id]) begin
          fail($sformatf("descriptor %0d (group %0d) sent %0d of %0d copies", id, record_index[id],
                         record_sent[id], record_count[id]));
        end
      end
    end
    if (busy) begin
      fail("slice still busy after the traffic ended");
    end
  endtask

  task automatic check_counters();
    check_register(SLICE_ACCEPTED, expect_accepted);
    check_register(SLICE_REPLAYED, expect_replayed);
    check_register(SLICE_STALE, expect_stale);
    check_register(SLICE_DISABLED, expect_disabled);
    check_register(SLICE_COPIES, copies_seen);
  endtask

  task automatic reset_slice(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    for (int id = 0; id < records; id++) begin
      record_lost[id] = 1'b1;
    end
    ingress_credits = INGRESS_DEPTH;
    egress_credits = RETURN_DEPTH;
    spine_queue = 0;
    expect_accepted = 0;
    expect_replayed = 0;
    expect_stale = 0;
    expect_disabled = 0;
    copies_seen = 0;
    rst_n = 1'b1;
  endtask

  // Node ring, a random permutation so that lists cross every bank
  int ring [1024];
  int ring_position [1024];

  function automatic logic [9:0] ring_node(input int position);
    return 10'(ring[position % 1024]);
  endfunction

  // Random traffic on few slots
  bit traffic_done;
  longint high [SLOTS];

  int traffic_length;

  task automatic random_traffic();
    for (int n = 0; n < traffic_length; n++) begin
      int slot;
      int group;
      longint sequence_number;
      slot = $urandom_range(SLOTS - 1);
      group = $urandom_range(GROUPS - 1);
      if (group == 7) begin
        group = 5;
      end
      case ($urandom_range(3))
        0: sequence_number = high[slot] + $urandom_range(1, 3);
        1: sequence_number = high[slot] - $urandom_range(0, 63);
        2: sequence_number = high[slot] - $urandom_range(60, 70);
        default: sequence_number = high[slot] + $urandom_range(1, 80);
      endcase
      if (sequence_number > high[slot]) begin
        high[slot] = sequence_number;
      end
      send(group, slot, 64'(sequence_number), 16'($urandom()), $urandom_range(3) == 0 ? $urandom_range(1, 4) : 0);
      if (n == traffic_length / 2) begin
        spine_drain_percent = 15;
      end
      if (n == traffic_length * 7 / 10) begin
        spine_drain_percent = 90;
      end
    end
  endtask

  // Read tables while traffic runs, the windows of idle slots only
  int table_reads;

  task automatic read_tables();
    int pick;
    int entry;
    int w;
    table_reads++;
    pick = $urandom_range(3);
    entry = $urandom_range(1023);
    w = $urandom_range(7);
    case (pick)
      0: check_register(14'((entry % TEMPLATES) * 8 + w), template_table[entry % TEMPLATES][w * 32 +: 32]);
      1: check_register(14'h0800 + 14'(entry * 2 + w % 2), node_table[entry][(w % 2) * 32 +: 32]);
      2: check_register(14'h1400 + 14'(entry % GROUPS), group_table[entry % GROUPS]);
      default: check_register(14'h1000 + 14'((200 + entry % 40) * 4 + w % 4), 32'd0);
    endcase
  endtask

  // Sections that run two threads
  // Each waits for flags after a join_none instead of using join, because Verilator loses a join's state when
  // --output-split-cfuncs cuts the long initial block into functions.
  bit branch_done [2];

  task automatic traffic_with_reads();
    traffic_done = 1'b0;
    branch_done = '{1'b0, 1'b0};
    fork
      begin
        random_traffic();
        traffic_done = 1'b1;
        branch_done[0] = 1'b1;
      end
      begin
        while (!traffic_done) begin
          read_tables();
        end
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
  endtask

  task automatic window_write_meeting(input int id, input int slot, input int offset, input logic [127:0] rewritten);
    branch_done = '{1'b0, 1'b0};
    fork
      begin
        step(offset > 0 ? offset : 0);
        in_valid = 1'b1;
        in_desc = {16'd1, 32'(id), 64'd101, 8'(slot), 8'd0};
        ingress_credits--;
        step();
        in_valid = 1'b0;
        branch_done[0] = 1'b1;
      end
      begin
        step(offset < 0 ? -offset : 0);
        write_register(14'h1000 + 14'(slot * 4 + 3), rewritten[127:96]);
        window_table[slot] = rewritten;
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
  endtask

  task automatic group_write_meeting(input int offset, input logic [31:0] new_entry);
    branch_done = '{1'b0, 1'b0};
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          int id;
          id = new_record(11, 161 + n, 64'd1, 16'd4, 1'b0, 1'b1, new_entry);
          while (ingress_credits == 0) begin
            step();
          end
          in_valid = 1'b1;
          in_desc = {16'd4, 32'(id), 64'd1, 8'(161 + n), 8'd11};
          ingress_credits--;
          step();
          in_valid = 1'b0;
        end
        branch_done[0] = 1'b1;
      end
      begin
        step(offset + 5);
        write_register(14'h1400 + 14'd11, new_entry, 4000);
        group_table[11] = new_entry;
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
  endtask

  task automatic reset_during_traffic();
    branch_done = '{1'b0, 1'b0};
    fork
      begin
        for (int n = 0; n < 12; n++) begin
          send(5, 100 + n, 64'd1, 16'd9);
        end
        branch_done[0] = 1'b1;
      end
      begin
        step(20);
        reset_slice(32);
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
  endtask

  // Sweep a one-cycle reset over the window update of a zero-receiver descriptor on slot 93
  task automatic one_cycle_resets();
    bit written [16];
    int first_written;
    logic [31:0] value;
    first_written = -1;
    for (int delay = 0; delay < 16; delay++) begin
      write_window(93, {64'd0, 64'd500});
      reset_slice(32);
      step(4);
      in_valid = 1'b1;
      in_desc = {16'd1, 32'(records), 64'd501, 8'd93, 8'd0};
      ingress_credits--;
      step();
      in_valid = 1'b0;
      in_desc = 'x;
      step(delay);
      reset_slice(1);
      step(2);
      read_register(14'h1000 + 14'(93 * 4), value);
      if (value !== 32'd500 && value !== 32'd501) begin
        fail($sformatf("window H reads %0d after a one-cycle reset %0d cycles after in_valid", value, delay));
      end
      written[delay] = value === 32'd501;
      if (written[delay] && first_written < 0) begin
        first_written = delay;
      end
      if (!written[delay] && first_written >= 0) begin
        fail($sformatf("window update kept by a reset %0d cycles after in_valid but lost by one %0d cycles after",
                       first_written, delay));
      end
    end
    if (written[0] || !written[15]) begin
      fail("the one-cycle resets did not span the window update");
    end
    $display("  window update lost for resets 0 to %0d cycles after in_valid, kept after", first_written - 1);
    window_table[93] = {64'd0, 64'd501};
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Tests
  initial begin
    logic [31:0] value;
    logic [255:0] word;
    int id;
    int latency;
    int worst_latency;
    int seen_latency [2];
    longint ack_cycle;
    longint old_last;
    int old_ids [$];
    int seed;

    rst_n = 1'b0;
    wake_always = 1'b1;
    wake_request = 1'b0;
    in_valid = 1'b0;
    in_desc = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    records = 0;
    errors = 0;
    spine_drain_percent = 100;
    longest_access = 0;
    seed = 7;
    traffic_length = 500;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("descriptors=%d", traffic_length));
    void'($urandom(seed));
    $display("seed %0d", seed);

    $display("reset");
    reset_slice(32);
    step(2);

    $display("registers after reset");
    check_register(SLICE_QUOTA, 32'd8);
    check_register(SLICE_CONFIG, 32'(ACTIVE_LISTS));
    check_register(SLICE_STATUS, 32'd0);
    check_register(SLICE_DRAIN, 32'd0);
    check_counters();
    check_register(14'h2009, 32'd0);
    check_register(14'h1500, 32'd0);
    write_register(14'h2009, 32'hffff_ffff);
    write_register(14'h1500, 32'hffff_ffff);
    write_register(SLICE_STATUS, 32'hffff_ffff);
    write_register(SLICE_CONFIG, 32'hffff_ffff);
    check_register(14'h2009, 32'd0);
    check_register(14'h1500, 32'd0);
    check_register(SLICE_STATUS, 32'd0);
    check_register(SLICE_CONFIG, 32'(ACTIVE_LISTS));
    for (int r = 0; r < 5; r++) begin
      write_register(SLICE_ACCEPTED + 14'(r), 32'h1234_5670 + 32'(r));
    end
    for (int r = 0; r < 5; r++) begin
      check_register(SLICE_ACCEPTED + 14'(r), 32'h1234_5670 + 32'(r));
      write_register(SLICE_ACCEPTED + 14'(r), 32'd0);
    end
    write_register(SLICE_QUOTA, 32'h0000_01ff);
    check_register(SLICE_QUOTA, 32'h0000_00ff);
    write_register(SLICE_QUOTA, 32'd8);

    $display("loading templates, nodes, groups and windows");
    for (int t = 0; t < TEMPLATES; t++) begin
      for (int w = 0; w < 8; w++) begin
        word[w * 32 +: 32] = $urandom();
      end
      write_template(t, word);
    end
    for (int i = 0; i < 1024; i++) begin
      ring[i] = i;
    end
    for (int i = 1023; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i);
      swap = ring[i];
      ring[i] = ring[j];
      ring[j] = swap;
    end
    for (int p = 0; p < 1024; p++) begin
      logic [63:0] node_word;
      ring_position[ring[p]] = p;
      node_word = {6'(p), ring_node(p + 1), 16'(p * 2 + 1), 8'($urandom_range(TEMPLATES - 1)),
                   16'(p * 2), 8'($urandom_range(TEMPLATES - 1))};
      write_node(ring[p], node_word);
    end
    write_group(0, ring_node(0), 0, 1'b1);
    write_group(1, ring_node(10), 1, 1'b1);
    write_group(2, ring_node(20), 2, 1'b1);
    write_group(3, ring_node(30), 3, 1'b1);
    write_group(4, ring_node(40), 7, 1'b1);
    write_group(5, ring_node(100), 40, 1'b1);
    write_group(6, ring_node(200), 4, 1'b0);
    write_group(7, ring_node(0), 2048, 1'b1);
    for (int g = 8; g < GROUPS; g++) begin
      write_group(g, ring_node(300 + g * 40), $urandom_range(1, 60), 1'b1);
    end
    for (int s = 0; s < 256; s++) begin
      write_window(s, '0);
    end

    $display("reading tables back");
    check_register(14'(5 * 8 + 6), template_table[5][6 * 32 +: 32]);
    check_register(14'(31 * 8 + 7), template_table[31][7 * 32 +: 32]);
    check_register(14'h0800 + 14'(700 * 2 + 1), node_table[700][63:32]);
    check_register(14'h0800 + 14'(3 * 2), node_table[3][31:0]);
    check_register(14'h1000 + 14'(9 * 4 + 2), 32'd0);
    check_register(14'h1405, group_table[5]);
    check_register(14'h1400 + 14'(255), 32'd0, 32'd0);

    // First copy of a descriptor into an idle slice, in both window slot phases
    $display("latency into an idle slice");
    worst_latency = 0;
    for (int trial = 0; trial < 6; trial++) begin
      step(trial % 2);
      id = records;
      send(1 + trial % 4, 40 + trial, 64'(trial + 1));
      while (record_first_copy[id] < 0) begin
        step();
      end
      latency = int'(record_first_copy[id] - record_sent_cycle[id]) - 1;
      $display("  descriptor %0d group %0d: first copy %0d cycles after in_valid", id, 1 + trial % 4, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      settle();
    end
    if (worst_latency > 6) begin
      fail($sformatf("first copy took %0d cycles, at most 6 expected (E7, or E8 after a write slot)", worst_latency));
    end
    $display("FIGURE slice_first_copy_cycles %0d", worst_latency);

    // Duplicates of one slot at spacings of 1 to 4 cycles
    $display("duplicates at short spacing");
    for (int spacing = 0; spacing < 4; spacing++) begin
      send(4, 50, 64'd1000 + 64'(spacing * 10), 16'd64, spacing);
      send(4, 50, 64'd1000 + 64'(spacing * 10), 16'd64, spacing);
      send(8, 50, 64'd1001 + 64'(spacing * 10), 16'd64, spacing);
      send(1, 50, 64'd999 + 64'(spacing * 10), 16'd64, spacing);
      send(2, 50, 64'd1001 + 64'(spacing * 10), 16'd64, spacing);
      send(3, 50, 64'd900, 16'd64, spacing);
      send(0, 50, 64'd1005 + 64'(spacing * 10), 16'd64, spacing);
    end
    settle();
    check_counters();

    // Random traffic on few slots, with egress backpressure
    $display("random traffic");
    for (int s = 0; s < SLOTS; s++) begin
      high[s] = 200;
    end
    spine_drain_percent = 60;
    traffic_with_reads();
    settle();
    $display("  %0d table reads during the traffic", table_reads);
    spine_drain_percent = 100;
    check_counters();

    // Register window writes while traffic of that slot is in flight
    $display("window writes in flight");
    for (int offset = -6; offset <= 3; offset++) begin
      int slot;
      logic [127:0] rewritten;
      slot = 150 + offset;
      rewritten = {64'd0, 64'd1000};
      write_window(slot, {64'd0, 64'd100});
      for (int w = 0; w < 3; w++) begin
        write_register(14'h1000 + 14'(slot * 4 + w), rewritten[w * 32 +: 32]);
      end
      id = new_record(0, slot, 64'd101, 16'd1, 1'b1);
      window_write_meeting(id, slot, offset, rewritten);
      step(2);
      send(1, slot, 64'd120, 16'd1);
      send(3, slot, 64'd1001, 16'd1);
    end
    settle();

    // The first descriptor of each pair may be checked against either window
    read_register(SLICE_ACCEPTED, value);
    if (32'(expect_accepted) - value > 32'd8) begin
      fail("window write pairs miscounted");
    end
    expect_stale = expect_stale + expect_accepted - int'(value);
    expect_accepted = int'(value);
    check_counters();

    // Group rewrite while lists of the group run
    $display("group write while its lists run");
    write_register(SLICE_QUOTA, 32'd3);
    write_group(9, ring_node(500), 50, 1'b1);
    old_ids.delete();
    for (int n = 0; n < 2; n++) begin
      old_ids.push_back(records);
      send(9, 70, 64'(n + 1), 16'd10, 1);
    end
    step(12);
    write_group(9, ring_node(520), 10, 1'b1);
    ack_cycle = cycle;
    check_register(SLICE_STATUS, 32'h4, 32'h4);
    for (int n = 0; n < 3; n++) begin
      send(9, 70, 64'(n + 10), 16'd10);
    end
    write_group(9, ring_node(510), 40, 1'b1, 4000);
    ack_cycle = cycle;
    settle();
    old_last = 0;
    foreach (old_ids[i]) begin
      if (record_last_copy[old_ids[i]] > old_last) begin
        old_last = record_last_copy[old_ids[i]];
      end
    end
    if (ack_cycle < old_last) begin
      fail("second group write finished before the first one's hold ended");
    end
    check_register(SLICE_STATUS, 32'd0, 32'h7);

    // Group writes that meet descriptors of the group at every spacing
    $display("group write meeting lookups");
    write_register(SLICE_QUOTA, 32'd2);
    for (int offset = -5; offset <= 2; offset++) begin
      logic [31:0] old_entry;
      logic [31:0] new_entry;
      old_entry = {9'd0, 1'b1, 12'd20, ring_node(600 + offset * 10)};
      new_entry = {9'd0, 1'b1, 12'd10, ring_node(605 + offset * 10)};
      write_group(11, old_entry[9:0], 20, 1'b1, 4000);
      for (int n = 0; n < 4; n++) begin
        write_window(161 + n, '0);
      end
      send(11, 160, 64'(offset + 10), 16'd3);
      group_write_meeting(offset, new_entry);
      for (int n = 0; n < 3; n++) begin
        send(11, 165 + n, 64'(offset + 10), 16'd5);
      end
      settle();
    end
    for (int s = 160; s < 168; s++) begin
      write_window(s, '0);
    end

    // Lists of one group through every context, with preemption
    $display("long lists, quota and order");
    for (int quota = 0; quota < 3; quota++) begin
      write_register(SLICE_QUOTA, 32'(quota));
      for (int n = 0; n < ACTIVE_LISTS + 3; n++) begin
        send((n % 3 == 0) ? 10 : 5, 71 + quota, 64'(n + 1), 16'd20);
      end
      send(1, 80 + quota, 64'd1, 16'd20);
      read_register(SLICE_STATUS, value);
      if (value[6:4] == 3'd0 || value[6:4] > 3'(ACTIVE_LISTS) || !value[0]) begin
        fail($sformatf("STATUS %h while lists run", value));
      end
      settle();
    end
    write_register(SLICE_QUOTA, 32'd8);
    check_register(SLICE_QUOTA, 32'd8);

    // DRAIN reads 1 until the lists started before it have ended
    $display("drain");
    for (int n = 0; n < 6; n++) begin
      send(5, 90, 64'(n + 1), 16'd30);
    end
    step(8);
    write_register(SLICE_DRAIN, 32'd1);
    old_ids.delete();
    for (int n = 0; n < records; n++) begin
      if (!record_lost[n] && record_first_copy[n] >= 0 && record_sent[n] < record_count[n]) begin
        old_ids.push_back(n);
      end
    end
    if (old_ids.size() == 0) begin
      fail("no list in progress when DRAIN was written");
    end
    do begin
      read_register(SLICE_DRAIN, value);
    end while (value[0]);
    foreach (old_ids[i]) begin
      if (record_sent[old_ids[i]] < record_count[old_ids[i]]) begin
        fail($sformatf("DRAIN cleared before descriptor %0d ended", old_ids[i]));
      end
    end
    settle();

    // One group with every node
    $display("2048 receivers");
    id = records;
    send(7, 91, 64'd1, 16'd5);
    settle(10000);
    $display("FIGURE slice_copies_per_cycle %0.3f", 2048.0 / real'(record_last_copy[id] - record_first_copy[id] + 1));
    if (record_last_copy[id] - record_first_copy[id] + 1 > 2048 + 16) begin
      fail("one list did not keep one copy a cycle");
    end
    check_counters();

    // Idle clock stop, late credit returns and one-receiver descriptors under backpressure
    $display("idle slice with wake low");
    wake_always = 1'b0;
    spine_drain_percent = 0;
    for (int n = 0; n < 10; n++) begin
      send(1, 92, 64'(n + 1), 16'd5, 3);
    end
    step(40);
    spine_drain_percent = 5;
    settle();
    spine_drain_percent = 100;
    step(20);
    check_counters();

    // One-cycle reset swept over a descriptor's window update
    $display("one-cycle reset over a window update");
    wake_always = 1'b1;
    one_cycle_resets();

    // Reset in the middle of traffic, then an access in the first cycle after it
    $display("reset during traffic");
    wake_always = 1'b1;
    reset_during_traffic();
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = SLICE_QUOTA;
    step();
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b1) begin
      step();
    end
    if (cfg_rdata !== 32'd8) begin
      fail("QUOTA not at its reset value after the reset");
    end
    for (int n = 0; n < 12; n++) begin
      send(4, 120 + n, 64'd1, 16'd9);
    end
    settle();
    check_counters();

    $display("longest register access %0d cycles", longest_access);
    $display("%0d descriptors, %0d copies checked", records, copies_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
