// Egress share testbench

`timescale 1ns / 1ps

module egress_share_tb;

  // Figures of the interface, section Egress share
  localparam int LOADED_ALL = 4;
  localparam int WAIT_BOUND = 3;
  localparam int WINDOW = 300;

  localparam int LIST_LONG = 600;
  localparam int LIST_SHORT = 150;
  localparam int TAG_BASE = 16'h5a00;

  string test_name;
  real period_ns;
  real drive_ns;
  int unsigned seed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_desc = '0;
  logic in_ready;
  logic eg0_valid;
  logic [255:0] eg0_desc;
  logic eg0_ready = 1'b0;
  logic eg1_valid;
  logic [255:0] eg1_desc;
  logic eg1_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [36:0] scan_out;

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
    .scan_in  (37'd0),
    .scan_out (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  logic [9:0] group_of [4];
  int handle_of [4];
  int expected_copies [4];
  int received [4];
  logic [255:0] pending [$];

  // Transfer log, one entry per edge: slice on each port (-1 for none) and the last flag
  int log_slice [2][$];
  bit log_last [2][$];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle_start";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    drive_ns = 0.2 * period_ns;
  end

  always #(period_ns / 2.0) clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Find the slice of a copy from its tag and handle
  function automatic int slice_of_copy(input logic [255:0] copy);
    int tag;
    int slice;
    tag = int'(copy[239:224]);
    slice = (tag - TAG_BASE) / 2;
    if (tag < TAG_BASE || slice > 3 || int'(copy[223:192]) != handle_of[slice]) begin
      return -1;
    end
    return slice;
  endfunction

  // Log both ports at each edge and drive the ingress after it
  always @(posedge clk) begin
    int slice [2];
    logic [255:0] copy [2];
    bit taken [2];
    cycle++;
    taken[0] = rst_n && eg0_valid === 1'b1 && eg0_ready;
    taken[1] = rst_n && eg1_valid === 1'b1 && eg1_ready;
    copy[0] = eg0_desc;
    copy[1] = eg1_desc;
    for (int port = 0; port < 2; port++) begin
      slice[port] = -1;
      if (taken[port]) begin
        slice[port] = slice_of_copy(copy[port]);
        if (slice[port] < 0) begin
          fail($sformatf("eg%0d: copy with tag %h and handle %h belongs to no list", port, copy[port][239:224],
                         copy[port][223:192]));
        end else begin
          received[slice[port]]++;
        end
      end
      log_slice[port].push_back(slice[port]);
      log_last[port].push_back(taken[port] && copy[port][255]);
    end
    if (in_valid && in_ready) begin
      void'(pending.pop_front());
    end
    #(drive_ns);
    in_valid <= pending.size() > 0;
    if (pending.size() > 0) begin
      in_desc <= pending[0];
    end
  end

  // Register port master
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a write to %h", address));
    end
    #1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic slice_write(input int slice, input logic [13:0] address, input logic [31:0] data);
    register_write({2'(slice), address}, data);
  endtask

  // Give each slice one group with one node that points to itself, so a count of n sends n copies
  task automatic program_slice(input int slice, input int count);
    logic [9:0] group;
    logic [63:0] node;
    group = 10'(64 * slice + 20);
    group[1:0] = 2'(slice) ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8];
    group_of[slice] = group;
    for (int w = 0; w < 8; w++) begin
      slice_write(slice, 14'(w), 32'h01000000 * (slice + 1) + 32'(w));
    end
    node = '0;
    node[23:8] = 16'(TAG_BASE + 2 * slice);
    node[47:32] = 16'(TAG_BASE + 2 * slice + 1);
    slice_write(slice, 14'h0800, node[31:0]);
    slice_write(slice, 14'h0801, node[63:32]);
    for (int w = 0; w < 4; w++) begin
      slice_write(slice, 14'h1000 + 14'(w), 32'd0);
    end
    slice_write(slice, 14'h1400 + 14'(group[9:2]), {9'd0, 1'b1, 12'(count), 10'd0});
    expected_copies[slice] = count;
  endtask

  // Queue one fresh descriptor for a slice
  function automatic void send(input int slice);
    logic [255:0] descriptor;
    descriptor = '0;
    descriptor[9:0] = group_of[slice];
    descriptor[81:18] = 64'd1;
    descriptor[113:82] = 32'(handle_of[slice]);
    descriptor[129:114] = 16'd64;
    pending.push_back(descriptor);
  endfunction

  task automatic set_ready(input bit ready);
    @(posedge clk);
    #(drive_ns);
    eg0_ready = ready;
    eg1_ready = ready;
  endtask

  task automatic wait_accepted(input int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || in_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d descriptors not accepted after %0d cycles", pending.size(), limit));
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int s = 0; s < 4; s++) begin
        done &= received[s] >= expected_copies[s];
      end
    end
    repeat (20) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (received[s] != expected_copies[s]) begin
        fail($sformatf("slice %0d sent %0d copies, expected %0d", s, received[s], expected_copies[s]));
      end
    end
  endtask

  // Next slice after a given one in the order 0, 1, 2, 3, 0 among a set
  function automatic int next_in(input int slice, input bit [3:0] members);
    for (int step = 1; step <= 4; step++) begin
      if (members[(slice + step) % 4]) begin
        return (slice + step) % 4;
      end
    end
    return -1;
  endfunction

  // Judge a window of log entries from first to first + length - 1 against the stated share and wait
  function automatic void judge_window(input string name, input int first, input int length, input bit [3:0] loaded,
                                       input int owner);
    int count [2][4];
    int last_seen [4];
    int longest [4];
    int others;
    int expected_wait;
    int expected_share;
    bit [3:0] rotation;
    others = $countones(loaded) - 1;
    rotation = loaded;
    rotation[owner] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      count[0][s] = 0;
      count[1][s] = 0;
      last_seen[s] = -1;
      longest[s] = 0;
    end

    // Walk the window edge by edge
    for (int k = first; k < first + length; k++) begin
      int slice0;
      int slice1;
      slice0 = log_slice[0][k];
      slice1 = log_slice[1][k];
      if (slice0 < 0 || slice1 < 0) begin
        fail($sformatf("%s: edge %0d of the window transferred on eg0 %0d and eg1 %0d (slice, -1 for none)", name,
                       k - first, slice0, slice1));
        continue;
      end
      count[0][slice0]++;
      count[1][slice1]++;
      if (slice0 != owner) begin
        fail($sformatf("%s: eg0 took slice %0d at edge %0d, owner is slice %0d", name, slice0, k - first, owner));
      end
      if (log_slice[1][k - 1] >= 0 && slice1 != next_in(log_slice[1][k - 1], rotation)) begin
        fail($sformatf("%s: eg1 took slice %0d after slice %0d, expected slice %0d", name, slice1,
                       log_slice[1][k - 1], next_in(log_slice[1][k - 1], rotation)));
      end
      for (int port = 0; port < 2; port++) begin
        int slice;
        slice = port == 0 ? slice0 : slice1;
        if (last_seen[slice] >= 0 && k - last_seen[slice] > longest[slice]) begin
          longest[slice] = k - last_seen[slice];
        end
        last_seen[slice] = k;
      end
    end

    // Compare shares and waits with the statement
    $display("  %s: %0d edges, owner slice %0d, loaded slices %b", name, length, owner, loaded);
    for (int s = 0; s < 4; s++) begin
      if (!loaded[s]) begin
        continue;
      end
      expected_share = s == owner ? length : length / others;
      expected_wait = s == owner ? 1 : others;
      $display("    slice %0d: eg0 %0d, eg1 %0d, %.1f%% of the copies, longest wait %0d cycles (stated %0d, bound %0d)",
               s, count[0][s], count[1][s], 50.0 * real'(count[0][s] + count[1][s]) / real'(length), longest[s],
               expected_wait, WAIT_BOUND);
      if (count[0][s] + count[1][s] != expected_share) begin
        fail($sformatf("%s: slice %0d sent %0d copies in %0d edges, stated %0d", name, s, count[0][s] + count[1][s],
                       length, expected_share));
      end
      if (longest[s] != expected_wait || longest[s] > WAIT_BOUND) begin
        fail($sformatf("%s: slice %0d waited up to %0d cycles, stated %0d, bound %0d", name, s, longest[s],
                       expected_wait, WAIT_BOUND));
      end
    end
  endfunction

  // Find the first edge from a start at which a port transferred a last copy of a slice
  function automatic int find_last(input int port, input int slice, input int from);
    for (int k = from; k < log_slice[port].size(); k++) begin
      if (log_slice[port][k] == slice && log_last[port][k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic wait_log(input int entries);
    while (log_slice[0].size() < entries) begin
      @(posedge clk);
    end
  endtask

  task automatic start_engine();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // Both ports ready from an idle engine: the first slice to send takes eg0
  task automatic test_idle_start(input int first);
    int start;
    $display("test idle_start: both ports ready, descriptors from slice %0d on into an idle engine", first);
    set_ready(1'b1);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    start = log_slice[0].size() + 40;
    wait_log(start + WINDOW);
    judge_window("all four loaded", start, WINDOW, 4'b1111, first);
    drain(4000);
  endtask

  // Both ports opened at one edge after every slice has filled: eg0 keeps the slice that it holds behind its
  // first copy
  task automatic test_stalled_start(input int first);
    int opened;
    $display("test stalled_start: both ports stalled while the slices fill from slice %0d on, then opened together",
             first);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    repeat (60) @(posedge clk);
    set_ready(1'b1);
    opened = log_slice[0].size();
    wait_log(opened + 2 + WINDOW);
    $display("  eg0 transferred slices %0d and %0d, eg1 slices %0d and %0d at the first two open edges",
             log_slice[0][opened], log_slice[0][opened + 1], log_slice[1][opened], log_slice[1][opened + 1]);
    judge_window("all four loaded", opened + 2, WINDOW, 4'b1111, log_slice[0][opened + 1]);
    drain(4000);
  endtask

  // The owner's list ends while the others stay loaded: eg0 moves to the next slice in order that eg1 did
  // not take at the owner's last edge
  task automatic test_handover(input int first);
    int start;
    int ended;
    int owner;
    bit [3:0] loaded;
    $display("test handover: slice %0d owns eg0 with a %0d-copy list, then the others go on", first, LIST_SHORT);
    program_slice(first, LIST_SHORT);
    set_ready(1'b1);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    start = log_slice[0].size() + 40;
    wait_log(start + 96);
    judge_window("all four loaded", start, 96, 4'b1111, first);
    wait_log(start + LIST_SHORT + 20);
    ended = find_last(0, first, start);
    if (ended < 0) begin
      fail($sformatf("slice %0d sent no last copy on eg0", first));
    end else begin
      loaded = 4'b1111;
      loaded[first] = 1'b0;
      owner = next_in(first, loaded & ~(4'b0001 << log_slice[1][ended]));
      $display("  slice %0d sent its last copy with eg1 on slice %0d, so slice %0d takes eg0", first,
               log_slice[1][ended], owner);
      wait_log(ended + 2 + WINDOW);
      judge_window("three loaded", ended + 1, WINDOW, loaded, owner);
    end
    drain(4000);
  endtask

  initial begin
    int first;
    #1;
    first = int'(seed % 4);
    for (int s = 0; s < 4; s++) begin
      handle_of[s] = 32'h4000 + 16 * s + int'(seed);
      received[s] = 0;
    end
    start_engine();
    $display("programming four slices, one looping list each");
    for (int s = 0; s < 4; s++) begin
      program_slice(s, LIST_LONG);
    end
    case (test_name)
      "idle_start": test_idle_start(first);
      "stalled_start": test_stalled_start(first);
      "handover": test_handover(first);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "egress share statement not met");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
