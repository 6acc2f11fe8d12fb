// Spine unit testbench

module spine_tb;
  import mre_pkg::*;

  realtime clk_half = 0.4705ns;
  realtime reg_half = 2.5ns;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b1;
  logic                      in_valid = 1'b0;
  logic [DESC_WIDTH-1:0]     in_desc = '0;
  logic                      in_ready;
  logic                      eg0_valid;
  logic [COPY_WIDTH-1:0]     eg0_desc;
  logic                      eg0_ready = 1'b1;
  logic                      eg1_valid;
  logic [COPY_WIDTH-1:0]     eg1_desc;
  logic                      eg1_ready = 1'b1;
  logic                      reg_clk = 1'b0;
  logic                      reg_rst_n = 1'b1;
  logic                      reg_req = 1'b0;
  logic                      reg_write = 1'b0;
  logic [REG_ADDR_WIDTH-1:0] reg_addr = '0;
  logic [REG_DATA_WIDTH-1:0] reg_wdata = '0;
  logic                      reg_ack;
  logic [REG_DATA_WIDTH-1:0] reg_rdata;
  logic [SCAN_CHAINS-1:0]    scan_out;

  int                    errors = 0;
  longint                cycle = 0;
  int                    receivers [4];
  logic [9:0]            group_of [4];
  int                    sequence_number [4] = '{1, 1, 1, 1};
  int                    handle_serial = 1;
  logic [DESC_WIDTH-1:0] pending [$];
  int                    expected_tag [int][$];
  int                    slice_of_handle [int];
  int                    receivers_of_handle [int];
  int                    last_handle [4][int];
  longint                accept_cycle [int];
  longint                worst_latency = 0;
  int                    window_transfers = 0;
  int                    ready_rate [2] = '{100, 100};
  bit                    stalled [2] = '{1'b0, 1'b0};
  int                    accepted_count = 0;
  int                    transfer_count = 0;
  int                    longest_ack = 0;
  logic                  last_valid [2] = '{1'b0, 1'b0};
  logic                  last_ready [2] = '{1'b0, 1'b0};
  logic [COPY_WIDTH-1:0] last_desc [2];

  mre_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_desc  (in_desc),
    .in_ready (in_ready),
    .eg0_valid(eg0_valid),
    .eg0_desc (eg0_desc),
    .eg0_ready(eg0_ready),
    .eg1_valid(eg1_valid),
    .eg1_desc (eg1_desc),
    .eg1_ready(eg1_ready),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  ('0),
    .scan_out (scan_out)
  );

  // Clocks
  initial begin
    real period_ns;
    int seed;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half = period_ns * 0.5ns;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
  end

  always #(clk_half) clk = !clk;
  always #(reg_half) reg_clk = !reg_clk;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $realtime, message);
  endfunction

  // Drive queued descriptors and egress ready
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      accepted_count++;
      accept_cycle[int'(in_desc[HANDLE_LSB +: HANDLE_WIDTH])] = cycle;
    end
    if (!in_valid || in_ready) begin
      if (pending.size() > 0) begin
        in_valid <= 1'b1;
        in_desc <= pending.pop_front();
      end else begin
        in_valid <= 1'b0;
      end
    end
    eg0_ready <= !stalled[0] && int'($urandom_range(99)) < ready_rate[0];
    eg1_ready <= !stalled[1] && int'($urandom_range(99)) < ready_rate[1];
  end

  // Check copies: list order within a descriptor, acceptance order at each place of a list
  task automatic check_copy(input int port, input logic [COPY_WIDTH-1:0] desc);
    int slice;
    int handle;
    int tag;
    int position;
    handle = int'(desc[223:192]);
    tag = int'(desc[239:224]);
    window_transfers++;
    transfer_count++;
    if (!expected_tag.exists(handle) || expected_tag[handle].size() == 0) begin
      fail($sformatf("port %0d: unexpected copy of handle %0d tag %0d", port, handle, tag));
      return;
    end
    slice = slice_of_handle[handle];
    if (tag != expected_tag[handle][0] || desc[255] !== (expected_tag[handle].size() == 1)) begin
      fail($sformatf("port %0d slice %0d handle %0d: tag %0d last %b, expected tag %0d", port, slice, handle,
                     tag, desc[255], expected_tag[handle][0]));
    end

    // Check receiver order only for lists that visit each receiver once (eight or fewer)
    position = receivers_of_handle[handle] - expected_tag[handle].size();
    if (receivers_of_handle[handle] <= 8 && last_handle[slice].exists(position) && last_handle[slice][position] > handle) begin
      fail($sformatf("slice %0d list place %0d: handle %0d after handle %0d", slice, position, handle,
                     last_handle[slice][position]));
    end
    if (receivers_of_handle[handle] <= 8) begin
      last_handle[slice][position] = handle;
    end
    if (accept_cycle.exists(handle) && position == 0 && cycle - accept_cycle[handle] > worst_latency) begin
      worst_latency = cycle - accept_cycle[handle];
    end
    void'(expected_tag[handle].pop_front());
    if (expected_tag[handle].size() == 0) begin
      expected_tag.delete(handle);
    end
  endtask

  task automatic check_port(input int port, input logic valid, input logic [COPY_WIDTH-1:0] desc, input logic ready);
    if (rst_n && last_valid[port] && !last_ready[port] && (!valid || desc !== last_desc[port])) begin
      fail($sformatf("port %0d dropped or changed a copy before its transfer", port));
    end
    if (valid && ready) begin
      check_copy(port, desc);
    end
    last_valid[port] = valid;
    last_ready[port] = ready;
    last_desc[port] = desc;
  endtask

  always @(posedge clk) begin
    check_port(0, eg0_valid, eg0_desc, eg0_ready);
    check_port(1, eg1_valid, eg1_desc, eg1_ready);
  end

  // Port flags stay low while their reset is asserted
  always @(negedge clk) begin
    if (!rst_n && (in_ready || eg0_valid || eg1_valid)) begin
      fail("in_ready or eg*_valid high during rst_n");
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_ack) begin
      fail("reg_ack high during reg_rst_n");
    end
  end

  // Register port master
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %h", addr));
    end else if (waited > 40) begin
      fail($sformatf("reg_ack for address %h after %0d reg_clk cycles", addr, waited));
    end
    if (waited > longest_ack) begin
      longest_ack = waited;
    end
    rdata = reg_rdata;
    if (write && rdata !== 32'd0) begin
      fail($sformatf("reg_rdata %h on a write", rdata));
    end
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("read %h gave %h, expected %h (mask %h)", addr, value, want, mask));
    end
  endtask

  task automatic slice_write(input int slice, input logic [13:0] addr, input logic [31:0] wdata);
    reg_write_word({2'(slice), addr}, wdata);
  endtask

  function automatic logic [31:0] group_entry(input int count);
    return {9'd0, 1'b1, 12'(count), 10'd0};
  endfunction

  // Program one group in each slice: four nodes in a ring from node 0, eight receivers with tags 0 to 7
  task automatic program_slice(input int slice, input int count);
    logic [9:0] group;
    group = 10'(16 * slice + 5);
    group[1:0] = 2'(slice) ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8];
    group_of[slice] = group;
    receivers[slice] = count;
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 8; w++) begin
        slice_write(slice, 14'(8 * t + w), 32'h10000000 * slice + 32'h100 * t + w);
      end
    end
    for (int n = 0; n < 4; n++) begin
      logic [63:0] node;
      node = '0;
      node[7:0] = 8'(n);
      node[23:8] = 16'(2 * n);
      node[31:24] = 8'((n + 1) % 4);
      node[47:32] = 16'(2 * n + 1);
      node[57:48] = 10'(257 * ((n + 1) % 4));
      slice_write(slice, 14'h0800 + 14'(2 * 257 * n), node[31:0]);
      slice_write(slice, 14'h0800 + 14'(2 * 257 * n) + 14'd1, node[63:32]);
    end
    for (int w = 0; w < 4; w++) begin
      slice_write(slice, 14'h1000 + 14'(4 * slice + w), 32'd0);
    end
    slice_write(slice, 14'h1400 + 14'(group[9:2]), group_entry(count));
  endtask

  task automatic set_receivers(input int slice, input int count);
    slice_write(slice, 14'h1400 + 14'(group_of[slice][9:2]), group_entry(count));
    receivers[slice] = count;
  endtask

  task automatic send(input int slice);
    logic [DESC_WIDTH-1:0] desc;
    desc = {8{$urandom}};
    desc[GROUP_LSB +: GROUP_WIDTH] = group_of[slice];
    desc[SLOT_LSB +: SLOT_WIDTH] = 8'(slice);
    desc[SEQ_LSB +: SEQ_WIDTH] = 64'(sequence_number[slice]);
    desc[HANDLE_LSB +: HANDLE_WIDTH] = handle_serial;
    desc[LENGTH_LSB +: LENGTH_WIDTH] = 16'd100;
    for (int k = 0; k < receivers[slice]; k++) begin
      expected_tag[handle_serial].push_back(k % 8);
    end
    slice_of_handle[handle_serial] = slice;
    receivers_of_handle[handle_serial] = receivers[slice];
    sequence_number[slice]++;
    handle_serial++;
    pending.push_back(desc);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    foreach (expected_tag[handle]) begin
      total += expected_tag[handle].size();
    end
    return total + pending.size();
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && outstanding() != 0) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding() != 0) begin
      fail($sformatf("%0d copies missing after %0d cycles", outstanding(), limit));
      expected_tag.delete();
    end
  endtask

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (!in_ready && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    $display("  %s: in_ready %0d cycles after rst_n rose", what, waited);
    if (waited > 12) begin
      fail($sformatf("in_ready rose %0d cycles after rst_n", waited));
    end
  endtask

  // Core reset of the minimum length, losing everything in flight
  task automatic core_reset();
    @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b0;
    pending.delete();
    expected_tag.delete();
    accepted_count = 0;
    transfer_count = 0;
    repeat (32) @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    @(posedge reg_clk);
    #(reg_half / 2);
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (8) @(posedge reg_clk);
    #(reg_half / 2);
    reg_rst_n = 1'b1;
  endtask

  // Tests
  task automatic test_registers();
    logic [15:0] unmapped [8] = '{16'h3006, 16'h3fff, 16'h7000, 16'h7abc, 16'hb000, 16'hbfff, 16'hf000, 16'hf123};
    $display("test registers: slice selection, spine counters, unmapped space");
    for (int s = 0; s < 4; s++) begin
      slice_write(s, SLICE_ACCEPTED, 32'hcafe0000 + s);
    end
    for (int s = 0; s < 4; s++) begin
      reg_expect({2'(s), SLICE_ACCEPTED}, 32'hcafe0000 + s);
      slice_write(s, SLICE_ACCEPTED, 32'd0);
      reg_expect({2'(s), SLICE_QUOTA}, 32'd8);
    end
    reg_write_word(SPINE_INGRESS_COUNT, 32'hfffffffe);
    reg_write_word(SPINE_EGRESS_COUNT, 32'h12345678);
    reg_expect(SPINE_INGRESS_COUNT, 32'hfffffffe);
    reg_expect(SPINE_EGRESS_COUNT, 32'h12345678);
    reg_write_word(SPINE_INGRESS_COUNT, 32'd0);
    reg_write_word(SPINE_EGRESS_COUNT, 32'd0);
    reg_expect(SPINE_STATUS, 32'd0);
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hffffffff);
      reg_expect(unmapped[i], 32'd0);
    end
  endtask

  task automatic test_latency();
    $display("test latency: one descriptor at a time into an idle engine");
    for (int s = 0; s < 4; s++) begin
      send(s);
      drain(200);
    end
    $display("  FIGURE first_copy_cycles %0d", worst_latency);
    if (worst_latency > 14) begin
      fail($sformatf("first copy after %0d cycles", worst_latency));
    end
  endtask

  task automatic test_throughput();
    $display("test throughput: long lists in every slice, both ports ready");
    for (int s = 0; s < 4; s++) begin
      set_receivers(s, 200);
    end
    for (int s = 0; s < 4; s++) begin
      send(s);
    end
    repeat (40) @(posedge clk);
    window_transfers = 0;
    repeat (300) @(posedge clk);
    $display("  FIGURE egress_copies_per_cycle %0.3f", real'(window_transfers) / 300.0);
    if (window_transfers < 570) begin
      fail($sformatf("only %0d copies in 300 cycles", window_transfers));
    end
    drain(2000);
  endtask

  task automatic test_backpressure();
    $display("test backpressure: random ready, then each port stalled alone");
    for (int s = 0; s < 4; s++) begin
      set_receivers(s, 5 + s);
    end
    for (int round = 0; round < 9; round++) begin
      ready_rate[0] = $urandom_range(20, 100);
      ready_rate[1] = $urandom_range(20, 100);
      stalled = '{round % 3 == 1, round % 3 == 2};
      for (int k = 0; k < 16; k++) begin
        send($urandom_range(3));
      end
      repeat (200) @(posedge clk);
    end
    stalled = '{1'b0, 1'b0};
    ready_rate = '{100, 100};
    drain(5000);
    reg_expect(SPINE_INGRESS_COUNT, accepted_count);
    reg_expect(SPINE_EGRESS_COUNT, transfer_count);
  endtask

  task automatic test_sensor();
    logic [31:0] value;
    int conversions_before;
    int polls;
    $display("test sensor: conversion, ignored request, alarm");
    tsensor_stim_pkg::reading = 12'h5c3;
    reg_write_word(SPINE_SENSOR_CONTROL, 32'd1);
    reg_expect(SPINE_SENSOR_CONTROL, 32'd1);
    polls = 0;
    do begin
      reg_access(1'b0, SPINE_SENSOR_STATUS, '0, value);
      polls++;
    end while (!value[12] && polls < 50);
    if (value[13:0] !== 14'h15c3) begin
      fail($sformatf("sensor status %h after %0d polls", value, polls));
    end
    reg_expect(SPINE_SENSOR_CONTROL, 32'd0);

    // Ignore a second request while the first converts
    tsensor_stim_pkg::reading = 12'h0a7;
    conversions_before = tsensor_stim_pkg::conversions;
    reg_write_word(SPINE_SENSOR_CONTROL, 32'd1);
    reg_write_word(SPINE_SENSOR_CONTROL, 32'd1);
    polls = 0;
    do begin
      reg_access(1'b0, SPINE_SENSOR_STATUS, '0, value);
      polls++;
    end while (!value[12] && polls < 50);
    if (value[13:0] !== 14'h10a7 || tsensor_stim_pkg::conversions != conversions_before + 1) begin
      fail($sformatf("sensor status %h, %0d conversions for two requests", value, tsensor_stim_pkg::conversions - conversions_before));
    end

    // Alarm now follows the pin, alarm seen holds until cleared
    tsensor_stim_pkg::alarm = 1'b1;
    repeat (10) @(posedge clk);
    reg_expect(SPINE_SENSOR_STATUS, 32'hc000, 32'hc000);
    reg_write_word(SPINE_ALARM_CLEAR, 32'd1);
    reg_expect(SPINE_SENSOR_STATUS, 32'hc000, 32'hc000);
    tsensor_stim_pkg::alarm = 1'b0;
    repeat (10) @(posedge clk);
    reg_expect(SPINE_SENSOR_STATUS, 32'h8000, 32'hc000);
    reg_write_word(SPINE_ALARM_CLEAR, 32'd0);
    reg_expect(SPINE_SENSOR_STATUS, 32'h8000, 32'hc000);
    reg_write_word(SPINE_ALARM_CLEAR, 32'd1);
    reg_expect(SPINE_SENSOR_STATUS, 32'h0000, 32'hc000);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    $display("test core reset: in traffic, during an access, first cycle after");
    ready_rate = '{70, 70};
    for (int s = 0; s < 4; s++) begin
      send(s);
    end
    repeat (150) @(posedge clk);
    core_reset();
    wait_ready("reset in traffic");
    reg_expect(SPINE_INGRESS_COUNT, 32'd0);
    reg_expect({2'd1, SLICE_QUOTA}, 32'd8);
    for (int s = 0; s < 4; s++) begin
      send(s);
    end
    drain(5000);

    // A write that the core holds across the reset is performed in full after it
    fork
      reg_write_word({2'd1, SLICE_QUOTA}, 32'h21);
      begin
        @(posedge reg_req);
        repeat (8) @(posedge clk);
        core_reset();
      end
    join
    reg_expect({2'd1, SLICE_QUOTA}, 32'h21);
    slice_write(1, SLICE_QUOTA, 32'd8);

    // A register access and a descriptor in the first cycle after the reset ends
    fork
      core_reset();
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        send(2);
        reg_access(1'b0, SPINE_STATUS, '0, value);
      end
    join
    wait_ready("access after reset");
    drain(2000);
    reg_expect(SPINE_INGRESS_COUNT, accepted_count);
    ready_rate = '{100, 100};
  endtask

  task automatic test_register_reset();
    logic [31:0] value;
    $display("test register reset: alone, in traffic and during an access");
    ready_rate = '{80, 80};
    for (int s = 0; s < 4; s++) begin
      send(s);
    end

    // Interrupt a write: the core either completes it or never took it
    fork
      begin
        @(posedge reg_clk);
        reg_write <= 1'b1;
        reg_addr <= {2'd2, SLICE_QUOTA};
        reg_wdata <= 32'h33;
        reg_req <= 1'b1;
        repeat (3) @(posedge reg_clk);
        register_reset();
      end
    join
    reg_access(1'b0, {2'd2, SLICE_QUOTA}, '0, value);
    if (value !== 32'h33 && value !== 32'd8) begin
      fail($sformatf("QUOTA after an interrupted write reads %h", value));
    end
    $display("  interrupted write %s", value == 32'h33 ? "was completed" : "was dropped");
    slice_write(2, SLICE_QUOTA, 32'd8);

    // An access in the first cycle after the reset ends
    register_reset();
    reg_expect({2'd3, SLICE_QUOTA}, 32'd8);
    drain(5000);
    reg_expect(SPINE_EGRESS_COUNT, transfer_count);

    // Both resets together drop the request
    fork
      begin
        @(posedge reg_clk);
        reg_write <= 1'b1;
        reg_addr <= {2'd0, SLICE_QUOTA};
        reg_wdata <= 32'h44;
        reg_req <= 1'b1;
        @(posedge reg_clk);
        register_reset();
      end
      core_reset();
    join
    wait_ready("both resets");
    reg_expect({2'd0, SLICE_QUOTA}, 32'd8);
    ready_rate = '{100, 100};
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    $display("spine unit test starts");
    #1ps;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    reg_rst_n = 1'b1;
    #(clk_half / 2);
    rst_n = 1'b1;
    wait_ready("power-up");

    test_registers();
    for (int s = 0; s < 4; s++) begin
      $display("programming slice %0d", s);
      program_slice(s, 3 + s);
    end
    test_latency();
    test_throughput();
    test_backpressure();
    test_sensor();
    test_core_reset();
    test_register_reset();

    $display("longest wait for reg_ack: %0d reg_clk cycles", longest_ack);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
