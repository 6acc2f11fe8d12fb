// Egress share testbench

`timescale 1ns / 1ps

module egress_share_tb;

  // Figures of the interface, section Egress share
  localparam int WAIT_LIMIT = 3;
  localparam int WINDOW = 300;

  // Eg0 may not take the slice of its previous copy again while three or more slices stay loaded whatever the edge
  // pops. With lists sent at full rate, those are the slices with two or more copies left.
  localparam int CROWDED = 3;
  localparam int BAR_COPIES = 2;

  localparam int LIST_LONG = 1000;
  localparam int LIST_SHORT = 150;
  localparam int STALL_STEP = 200;
  localparam int TAG_BASE = 16'h5a00;

  // Edges after a list ends before its window's shares are counted
  localparam int SETTLE = 4;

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
  int list_length [4];
  int expected_copies [4];
  int received [4];
  logic [255:0] pending [$];

  // Transfer log, one entry per edge: slice on each port (-1 for none) and the last flag
  int log_slice [2][$];
  bit log_last [2][$];

  // Worst share and wait over the run's windows with four loaded and both ports ready
  int four_windows = 0;
  real four_share_min = 100.0;
  int four_wait_max = 0;

  // Falls below three loaded slices and the longest wait in the spans with both ports ready
  int span_falls = 0;
  int span_wait_max = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle_start";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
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

  // Check a copy against its slice's list: receivers 0 and 1 in turn, the last flag on the final copy only
  function automatic void check_order(input int port, input int slice, input logic [255:0] copy);
    int receiver;
    bit last;
    receiver = (int'(copy[239:224]) - TAG_BASE) % 2;
    last = received[slice] + 1 == expected_copies[slice];
    if (received[slice] >= expected_copies[slice]) begin
      fail($sformatf("eg%0d: copy %0d of slice %0d, which owes only %0d", port, received[slice] + 1, slice,
                     expected_copies[slice]));
    end else if (receiver != received[slice] % 2) begin
      fail($sformatf("eg%0d: copy %0d of slice %0d is for receiver %0d, expected receiver %0d", port,
                     received[slice] + 1, slice, receiver, received[slice] % 2));
    end else if (copy[255] != last) begin
      fail($sformatf("eg%0d: copy %0d of %0d of slice %0d has last %b", port, received[slice] + 1,
                     expected_copies[slice], slice, copy[255]));
    end
    received[slice]++;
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
          check_order(port, slice[port], copy[port]);
        end
      end
      log_slice[port].push_back(slice[port]);
      log_last[port].push_back(taken[port] && copy[port][255]);
    end
    if (slice[0] >= 0 && slice[0] == slice[1]) begin
      fail($sformatf("slice %0d transferred on both ports at one edge", slice[0]));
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
    list_length[slice] = count;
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
    expected_copies[slice] += list_length[slice];
  endfunction

  task automatic set_ready(input bit ready0, input bit ready1);
    @(posedge clk);
    #(drive_ns);
    eg0_ready = ready0;
    eg1_ready = ready1;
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

  // Next slice after a given one in the order 0, 1, 2, 3, 0 among a set, the given one last
  function automatic int next_in(input int slice, input bit [3:0] members);
    for (int step = 1; step <= 4; step++) begin
      if (members[(slice + step) % 4]) begin
        return (slice + step) % 4;
      end
    end
    return -1;
  endfunction

  // Last entry at or before a given one at which a slice transferred, -1 before any
  function automatic int last_transfer(input int slice, input int entry);
    for (int k = entry; k >= 0; k--) begin
      if (log_slice[0][k] == slice || log_slice[1][k] == slice) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Slices that still owe copies after the transfers before an entry
  function automatic bit [3:0] loaded_at(input int entry);
    bit [3:0] loaded;
    int sent;
    for (int s = 0; s < 4; s++) begin
      sent = 0;
      for (int k = 0; k < entry; k++) begin
        sent += int'(log_slice[0][k] == s) + int'(log_slice[1][k] == s);
      end
      loaded[s] = sent < expected_copies[s];
    end
    return loaded;
  endfunction

  // Judge every edge from first to last - 1 with both ports ready, through changes of the loaded slices. Eg0 does not
  // take the slice of its previous copy again while CROWDED or more slices had BAR_COPIES or more copies left one edge
  // earlier, and otherwise keeps that slice while it stays loaded. While n slices are loaded, min(n, 2) ports transfer.
  function automatic void judge_span(input string name, input int first, input int last);
    int sent [4];
    int seen [4];
    int left_before [4];
    int wanted;
    int transfers;
    int previous;
    int staying;
    int wait_max;
    int falls;
    bit barred;
    bit [3:0] loaded;
    bit [3:0] loaded_before;
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
      for (int k = 0; k < first - 1; k++) begin
        sent[s] += int'(log_slice[0][k] == s) + int'(log_slice[1][k] == s);
      end
      left_before[s] = expected_copies[s] - sent[s];
      loaded_before[s] = left_before[s] > 0;
      sent[s] += int'(log_slice[0][first - 1] == s) + int'(log_slice[1][first - 1] == s);
      seen[s] = last_transfer(s, first - 1);
      seen[s] = seen[s] < first - 1 ? first - 1 : seen[s];
    end
    wait_max = 0;
    falls = 0;

    // Walk the span edge by edge
    for (int k = first; k < last; k++) begin
      for (int s = 0; s < 4; s++) begin
        loaded[s] = sent[s] < expected_copies[s];
      end
      if (loaded != loaded_before) begin
        falls += int'($countones(loaded_before) >= CROWDED && $countones(loaded) < CROWDED);
        $display("  %s: loaded slices %b -> %b after edge %0d, eg0 slice %0d, eg1 slice %0d", name, loaded_before,
                 loaded, k - 1 - first, log_slice[0][k - 1], log_slice[1][k - 1]);
      end

      // Check eg0 against the slice of its previous copy
      staying = 0;
      for (int s = 0; s < 4; s++) begin
        staying += int'(left_before[s] >= BAR_COPIES);
      end
      previous = log_slice[0][k - 1];
      barred = staying >= CROWDED;
      if (barred && previous >= 0 && log_slice[0][k] == previous) begin
        fail($sformatf("%s: eg0 took slice %0d again at edge %0d, while %0d slices had %0d or more copies left", name,
                       previous, k - first, staying, BAR_COPIES));
      end
      if (!barred && previous >= 0 && loaded[previous] && log_slice[0][k] != previous) begin
        fail($sformatf("%s: eg0 left slice %0d for %0d at edge %0d, while only %0d slices had %0d or more copies left",
                       name, previous, log_slice[0][k], k - first, staying, BAR_COPIES));
      end

      // Count the ports that transfer
      wanted = $countones(loaded) < 2 ? $countones(loaded) : 2;
      transfers = int'(log_slice[0][k] >= 0) + int'(log_slice[1][k] >= 0);
      if (transfers < wanted) begin
        fail($sformatf("%s: %0d of %0d ports transferred at edge %0d with slices %b loaded", name, transfers, wanted,
                       k - first, loaded));
      end

      // Check that no slice changes port at the next edge
      for (int port = 0; port < 2; port++) begin
        if (log_slice[port][k] >= 0 && log_slice[port][k] == log_slice[1 - port][k - 1]) begin
          fail($sformatf("%s: slice %0d moved from eg%0d to eg%0d at edge %0d, while its older copy waited", name,
                         log_slice[port][k], 1 - port, port, k - first));
        end
      end

      // Follow each slice's wait
      for (int s = 0; s < 4; s++) begin
        left_before[s] = expected_copies[s] - sent[s];
        if (log_slice[0][k] == s || log_slice[1][k] == s) begin
          sent[s]++;
          wait_max = k - seen[s] > wait_max ? k - seen[s] : wait_max;
          seen[s] = k;
        end else if (!loaded[s]) begin
          seen[s] = k;
        end else if (k - seen[s] == WAIT_LIMIT) begin
          fail($sformatf("%s: slice %0d, loaded, has waited more than %0d cycles at edge %0d", name, s, WAIT_LIMIT,
                         k - first));
        end
      end
      loaded_before = loaded;
    end
    $display("  %s: %0d edges with both ports ready, %0d falls below %0d loaded slices, longest wait %0d cycles", name,
             last - first, falls, CROWDED, wait_max);
    span_falls += falls;
    span_wait_max = wait_max > span_wait_max ? wait_max : span_wait_max;
  endfunction

  // Judge a window of steady loads with both ports ready against the stated shares and waits. Waits count from the
  // later of a slice's last transfer and counted_from (-1 for no limit).
  function automatic void judge_window(input string name, input int counted_from, input int first, input int length);
    int seen [4];
    int count [2][4];
    int longest [4];
    int keeper [2];
    int loaded_count;
    int both;
    int copies;
    int expected_count;
    int expected_wait;
    int wait_max;
    real share;
    real share_min;
    bit [3:0] loaded;
    bit [3:0] loaded_end;

    // Count the window
    loaded = loaded_at(first);
    loaded_end = loaded_at(first + length);
    if (loaded_end != loaded) begin
      fail($sformatf("%s: loaded slices changed from %b to %b in the window, lists too short", name, loaded,
                     loaded_end));
    end
    loaded_count = $countones(loaded);
    both = 0;
    for (int s = 0; s < 4; s++) begin
      count[0][s] = 0;
      count[1][s] = 0;
      longest[s] = 0;
      seen[s] = last_transfer(s, first - 1);
      seen[s] = seen[s] < counted_from ? counted_from : seen[s];
    end
    for (int k = first; k < first + length; k++) begin
      both += int'(log_slice[0][k] >= 0 && log_slice[1][k] >= 0);
      for (int port = 0; port < 2; port++) begin
        int slice;
        slice = log_slice[port][k];
        if (slice < 0) begin
          continue;
        end
        count[port][slice]++;
        if (seen[slice] >= 0 && k - seen[slice] > longest[slice]) begin
          longest[slice] = k - seen[slice];
        end
        seen[slice] = k;
      end
    end

    // Close each wait at the window's end, since the next copy comes at the edge after it at the earliest
    for (int s = 0; s < 4; s++) begin
      if (loaded[s] && first + length - seen[s] > longest[s]) begin
        longest[s] = first + length - seen[s];
      end
    end

    // Find the slice that a port took at every edge, if any
    for (int port = 0; port < 2; port++) begin
      keeper[port] = -1;
      for (int s = 0; s < 4; s++) begin
        if (count[port][s] == length) begin
          keeper[port] = s;
        end
      end
    end
    copies = 0;
    for (int s = 0; s < 4; s++) begin
      copies += count[0][s] + count[1][s];
    end
    $display("  %s: %0d edges, loaded slices %b, both ports transferred at %0d edges, slices kept by eg0 %0d, eg1 %0d",
             name, length, loaded, both, keeper[0], keeper[1]);

    // Compare with the statement: which ports keep a slice, then each slice's share and wait
    case (loaded_count)
      4: begin
        if (keeper[0] >= 0 || keeper[1] >= 0) begin
          fail($sformatf("%s: four loaded, but eg0 kept slice %0d and eg1 slice %0d", name, keeper[0], keeper[1]));
        end
      end
      3: begin
        if (keeper[0] >= 0 || keeper[1] < 0) begin
          fail($sformatf("%s: three loaded, eg1 must keep one slice and eg0 none, but eg0 kept %0d and eg1 %0d", name,
                         keeper[0], keeper[1]));
        end
      end
      2: begin
        if (keeper[0] < 0 || keeper[1] < 0) begin
          fail($sformatf("%s: two loaded, each port must keep one, but eg0 kept %0d and eg1 %0d", name, keeper[0],
                         keeper[1]));
        end
      end
      1: begin
        if ((keeper[0] >= 0) == (keeper[1] >= 0) || copies != length) begin
          fail($sformatf("%s: one loaded, one port must keep it and the other stay idle, but eg0 kept %0d, eg1 %0d",
                         name, keeper[0], keeper[1]));
        end
      end
      default: fail($sformatf("%s: no loaded slice", name));
    endcase
    if (loaded_count >= 2 && both != length) begin
      fail($sformatf("%s: both ports transferred at %0d of %0d edges", name, both, length));
    end
    share_min = 100.0;
    wait_max = 0;
    for (int s = 0; s < 4; s++) begin
      if (!loaded[s]) begin
        if (count[0][s] + count[1][s] != 0) begin
          fail($sformatf("%s: slice %0d sent %0d copies without a list", name, s, count[0][s] + count[1][s]));
        end
        continue;
      end
      expected_count = s == keeper[0] || s == keeper[1] ? length : length / 2;
      expected_wait = s == keeper[0] || s == keeper[1] ? 1 : 2;
      share = copies > 0 ? 100.0 * real'(count[0][s] + count[1][s]) / real'(copies) : 0.0;
      share_min = share < share_min ? share : share_min;
      wait_max = longest[s] > wait_max ? longest[s] : wait_max;
      $display("    slice %0d: eg0 %0d, eg1 %0d, %.1f%% of the copies, longest wait %0d cycles (stated %0d)", s,
               count[0][s], count[1][s], share, longest[s], expected_wait);
      if (count[0][s] + count[1][s] != expected_count) begin
        fail($sformatf("%s: slice %0d sent %0d copies in %0d edges, stated %0d", name, s, count[0][s] + count[1][s],
                       length, expected_count));
      end
      if (longest[s] != expected_wait) begin
        fail($sformatf("%s: slice %0d waited up to %0d cycles, stated %0d", name, s, longest[s], expected_wait));
      end
    end

    // Keep eg0 moving at every edge while four are loaded, and keep the worst of these windows for the figures
    if (loaded_count == 4) begin
      for (int k = first + 1; k < first + length; k++) begin
        if (log_slice[0][k] >= 0 && log_slice[0][k] == log_slice[0][k - 1]) begin
          fail($sformatf("%s: eg0 took slice %0d at edges %0d and %0d with four loaded", name, log_slice[0][k],
                         k - 1 - first, k - first));
        end
      end
      four_windows++;
      four_share_min = share_min < four_share_min ? share_min : four_share_min;
      four_wait_max = wait_max > four_wait_max ? wait_max : four_wait_max;
    end
  endfunction

  // Judge a window in which one port is stalled: the other port takes in turn the loaded slices that have no
  // copy waiting at the stalled port, one copy each
  function automatic void judge_stalled(input string name, input int stalled, input int first, input int length,
                                        input bit [3:0] held);
    int ready_port;
    int count [4];
    int seen [4];
    int longest [4];
    int served_count;
    int taken;
    int off;
    bit [3:0] loaded;
    bit [3:0] served;
    ready_port = 1 - stalled;
    loaded = loaded_at(first);
    if (loaded_at(first + length) != loaded) begin
      fail($sformatf("%s: loaded slices changed in the window, lists too short", name));
    end
    served = loaded & ~held;
    served_count = $countones(served);
    taken = 0;
    for (int s = 0; s < 4; s++) begin
      count[s] = 0;
      longest[s] = 0;
      seen[s] = last_transfer(s, first - 1);
    end

    // Walk the window edge by edge
    off = 0;
    for (int k = first; k < first + length; k++) begin
      int slice;
      slice = log_slice[ready_port][k];
      if (slice < 0) begin
        off++;
        if (off <= 5) begin
          fail($sformatf("%s: eg%0d idle at edge %0d", name, ready_port, k - first));
        end
        continue;
      end
      taken++;
      count[slice]++;
      if (!served[slice]) begin
        off++;
        if (off <= 5) begin
          fail($sformatf("%s: eg%0d took slice %0d at edge %0d, which has a copy waiting at eg%0d", name, ready_port,
                         slice, k - first, stalled));
        end
      end else if (log_slice[ready_port][k - 1] >= 0 && slice != next_in(log_slice[ready_port][k - 1], served)) begin
        off++;
        if (off <= 5) begin
          fail($sformatf("%s: eg%0d took slice %0d after slice %0d at edge %0d, expected slice %0d", name,
                         ready_port, slice, log_slice[ready_port][k - 1], k - first,
                         next_in(log_slice[ready_port][k - 1], served)));
        end
      end
      if (seen[slice] >= 0 && k - seen[slice] > longest[slice]) begin
        longest[slice] = k - seen[slice];
      end
      seen[slice] = k;
    end
    for (int s = 0; s < 4; s++) begin
      if (served[s] && first + length - seen[s] > longest[s]) begin
        longest[s] = first + length - seen[s];
      end
    end
    if (off > 5) begin
      fail($sformatf("%s: %0d edges in all broke the turn", name, off));
    end

    // Compare shares and waits with the statement
    $display("  %s: %0d edges, eg%0d stalled holding slices %b, eg%0d took %0d copies from slices %b", name, length,
             stalled, held, ready_port, taken, served);
    for (int s = 0; s < 4; s++) begin
      if (!loaded[s]) begin
        continue;
      end
      if (served[s]) begin
        $display("    slice %0d: eg%0d %0d, %.1f%% of the copies, longest wait %0d cycles (stated %0d)", s, ready_port,
                 count[s], 100.0 * real'(count[s]) / real'(length), longest[s], served_count);
        if (count[s] * served_count != length) begin
          fail($sformatf("%s: slice %0d sent %0d copies in %0d edges, stated %0d", name, s, count[s], length,
                         length / served_count));
        end
        if (longest[s] != served_count) begin
          fail($sformatf("%s: slice %0d waited up to %0d cycles, stated %0d", name, s, longest[s], served_count));
        end
      end else begin
        $display("    slice %0d: held at eg%0d, %0d copies on eg%0d", s, stalled, count[s], ready_port);
      end
    end
  endfunction

  // Find the edge from a start at which a slice transferred its last copy, on either port
  function automatic int find_last(input int slice, input int from);
    for (int k = from; k < log_slice[0].size(); k++) begin
      for (int port = 0; port < 2; port++) begin
        if (log_slice[port][k] == slice && log_last[port][k]) begin
          return k;
        end
      end
    end
    return -1;
  endfunction

  // Check that the first copy after an idle time leaves on eg0 alone
  function automatic void check_first_copy(input int slice);
    for (int k = 0; k < log_slice[0].size(); k++) begin
      if (log_slice[0][k] >= 0 || log_slice[1][k] >= 0) begin
        $display("  first copy: eg0 slice %0d, eg1 slice %0d", log_slice[0][k], log_slice[1][k]);
        if (log_slice[0][k] != slice || log_slice[1][k] >= 0) begin
          fail($sformatf("first copy after the idle time on eg0 slice %0d and eg1 slice %0d, expected slice %0d on eg0",
                         log_slice[0][k], log_slice[1][k], slice));
        end
        return;
      end
    end
    fail("no copy transferred");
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

  // Both ports ready from an idle engine, with a number of slices loaded
  task automatic test_loaded(input int first, input int slices);
    int start;
    $display("test %s: both ports ready, descriptors for %0d slices from slice %0d on into an idle engine", test_name,
             slices, first);
    set_ready(1'b1, 1'b1);
    for (int k = 0; k < slices; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    start = log_slice[0].size() + 40;
    wait_log(start + WINDOW);
    check_first_copy(first);
    judge_window($sformatf("%0d loaded", slices), -1, start, WINDOW);
    drain(4000);
    judge_span("drain", start, log_slice[0].size());
    if (slices == 1) begin
      for (int k = 0; k < log_slice[1].size(); k++) begin
        if (log_slice[1][k] >= 0) begin
          fail($sformatf("eg1 took slice %0d with one slice loaded", log_slice[1][k]));
          break;
        end
      end
    end
  endtask

  // Both ports opened at one edge after every slice has filled. The shares count from the second open edge, since a
  // stalled port may still hold a second copy.
  task automatic test_stalled_start(input int first);
    int opened;
    $display("test stalled_start: both ports stalled while the slices fill from slice %0d on, then opened together",
             first);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    repeat (60) @(posedge clk);
    set_ready(1'b1, 1'b1);
    opened = log_slice[0].size();
    wait_log(opened + 2 + WINDOW);
    $display("  eg0 transferred slices %0d and %0d, eg1 slices %0d and %0d at the first two open edges",
             log_slice[0][opened], log_slice[0][opened + 1], log_slice[1][opened], log_slice[1][opened + 1]);
    for (int k = opened; k < opened + 2; k++) begin
      if (log_slice[0][k] < 0 || log_slice[1][k] < 0) begin
        fail($sformatf("a port stalled with two copies transferred none at open edge %0d", k - opened));
      end
    end
    judge_window("4 loaded", opened + 1, opened + 2, WINDOW);
    drain(4000);
    judge_span("drain", opened + 2, log_slice[0].size());
  endtask

  // One slice's list ends while the others go on, and the three left share the ports as stated
  task automatic test_handover(input int first);
    int start;
    int ended;
    int waited;
    $display("test handover: slice %0d has a %0d-copy list and the others %0d, both ports ready", first, LIST_SHORT,
             LIST_LONG);
    program_slice(first, LIST_SHORT);
    set_ready(1'b1, 1'b1);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    start = log_slice[0].size() + 40;
    wait_log(start + 96);
    judge_window("4 loaded", -1, start, 96);
    waited = 0;
    while (received[first] < expected_copies[first] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ended = find_last(first, start);
    if (ended < 0) begin
      fail($sformatf("slice %0d sent no last copy", first));
    end else begin
      $display("  slice %0d sent its last copy at edge %0d after the window's start, eg0 slice %0d, eg1 slice %0d",
               first, ended - start, log_slice[0][ended], log_slice[1][ended]);
      wait_log(ended + 1 + SETTLE + WINDOW);
      judge_window("3 loaded", -1, ended + 1 + SETTLE, WINDOW);
    end
    drain(4000);
    judge_span("handover and drain", start, log_slice[0].size());
  endtask

  // Lists of random lengths end one after another, so the loaded slices fall from four to none with both ports ready
  task automatic test_drain(input int first);
    int start;
    int length;
    bit [31:0] draw;
    $display("test drain: lists of random lengths from slice %0d on, both ports ready", first);
    draw = seed;
    for (int k = 0; k < 4; k++) begin
      draw = draw * 32'd1103515245 + 32'd12345;
      length = LIST_SHORT + int'(draw[30:16]) % (LIST_LONG - LIST_SHORT);
      program_slice((first + k) % 4, length);
      $display("  slice %0d: %0d copies", (first + k) % 4, length);
    end
    set_ready(1'b1, 1'b1);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    start = log_slice[0].size() + 40;
    drain(6000);
    judge_span("drain", start, log_slice[0].size());
  endtask

  // Open a stalled port together with the other. The stalled port's first two copies tell which slices it held.
  task automatic open_stalled(input int stalled, output int opened, output bit [3:0] held);
    int holding;
    holding = stalled == 0 ? (eg0_valid === 1'b1 ? slice_of_copy(eg0_desc) : -1)
                           : (eg1_valid === 1'b1 ? slice_of_copy(eg1_desc) : -1);
    set_ready(1'b1, 1'b1);
    opened = log_slice[0].size();
    wait_log(opened + 2);
    held = 4'd0;
    for (int k = opened; k < opened + 2; k++) begin
      if (log_slice[stalled][k] < 0) begin
        fail($sformatf("eg%0d transferred nothing at open edge %0d", stalled, k - opened));
      end else begin
        held[log_slice[stalled][k]] = 1'b1;
      end
    end
    if (holding < 0 || log_slice[stalled][opened] != holding) begin
      fail($sformatf("eg%0d showed slice %0d while stalled and transferred slice %0d first", stalled, holding,
                     log_slice[stalled][opened]));
    end
  endtask

  // Hold one port stalled over a window from a start, then open it, and judge both windows
  task automatic stall_and_open(input string name, input int stalled, input int start, output int opened);
    bit [3:0] held;
    wait_log(start + WINDOW);
    open_stalled(stalled, opened, held);
    wait_log(opened + 2 + WINDOW);
    judge_stalled(name, stalled, start, WINDOW, held);
    judge_window("4 loaded after the stall", opened + 1, opened + 2, WINDOW);
  endtask

  // One port stalled and the other ready, from an idle engine, again in traffic, and a third time until the lists
  // that the ready port takes have ended. Lists of different lengths leave one of those slices alone at the end,
  // which the ready port must then take at every edge while the stalled port holds the others.
  task automatic test_one_stalled(input int first, input int stalled);
    int opened;
    int stopped;
    int last_two;
    int last_one;
    int waited;
    bit [3:0] served;
    bit [3:0] held;
    $display("test %s: eg%0d stalled and eg%0d ready, descriptors from slice %0d on, then both ready", test_name,
             stalled, 1 - stalled, first);
    for (int k = 0; k < 4; k++) begin
      program_slice((first + k) % 4, LIST_LONG + STALL_STEP * k);
    end
    set_ready(stalled != 0, stalled != 1);
    for (int k = 0; k < 4; k++) begin
      send((first + k) % 4);
    end
    wait_accepted(50);
    stall_and_open($sformatf("eg%0d stalled from idle", stalled), stalled, log_slice[0].size() + 40, opened);

    $display("  stalling eg%0d again in traffic", stalled);
    set_ready(stalled != 0, stalled != 1);
    stopped = log_slice[0].size();
    judge_span("open", opened + 2, stopped);
    stall_and_open($sformatf("eg%0d stalled in traffic", stalled), stalled, stopped + 40, opened);

    // Stall a third time, and find the slices that the ready port takes
    $display("  stalling eg%0d until the lists that eg%0d takes have ended", stalled, 1 - stalled);
    set_ready(stalled != 0, stalled != 1);
    stopped = log_slice[0].size();
    judge_span("open again", opened + 2, stopped);
    wait_log(stopped + 40);
    served = 4'd0;
    for (int k = stopped + 20; k < stopped + 40; k++) begin
      if (log_slice[1 - stalled][k] >= 0) begin
        served[log_slice[1 - stalled][k]] = 1'b1;
      end
    end

    // Wait for all but one of them to end, then for the last
    waited = 0;
    last_two = -1;
    last_one = -1;
    while (last_one < 0 && waited < 4000) begin
      bit [3:0] left;
      @(posedge clk);
      waited++;
      for (int s = 0; s < 4; s++) begin
        left[s] = served[s] && received[s] < expected_copies[s];
      end
      if (last_two < 0 && $countones(left) <= 1) begin
        last_two = log_slice[0].size() - 1;
      end
      if (left == 4'd0) begin
        last_one = log_slice[0].size() - 1;
      end
    end
    repeat (SETTLE) @(posedge clk);
    open_stalled(stalled, opened, held);
    if (last_one < 0 || last_one - last_two <= SETTLE + 20) begin
      fail($sformatf("eg%0d took slices %b, whose lists ended at edges %0d and %0d, too close to judge", 1 - stalled,
                     served, last_two - stopped, last_one - stopped));
    end else begin
      judge_stalled($sformatf("eg%0d stalled with one slice left for eg%0d", stalled, 1 - stalled), stalled,
                    last_two + 1 + SETTLE, last_one - last_two - 1 - SETTLE, held);
    end
    drain(4000);
    judge_span("open and drain", opened + 2, log_slice[0].size());
  endtask

  initial begin
    int first;
    #1;
    first = int'(seed % 4);
    for (int s = 0; s < 4; s++) begin
      handle_of[s] = 32'h4000 + 16 * s + int'(seed);
      received[s] = 0;
      expected_copies[s] = 0;
    end
    start_engine();
    $display("programming four slices, one looping list each");
    for (int s = 0; s < 4; s++) begin
      program_slice(s, LIST_LONG);
    end
    case (test_name)
      "idle_start": test_loaded(first, 4);
      "three_loaded": test_loaded(first, 3);
      "two_loaded": test_loaded(first, 2);
      "one_loaded": test_loaded(first, 1);
      "stalled_start": test_stalled_start(first);
      "handover": test_handover(first);
      "drain": test_drain(first);
      "eg0_stalled": test_one_stalled(first, 0);
      "eg1_stalled": test_one_stalled(first, 1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d falls below %0d loaded slices with both ports ready, longest wait %0d cycles", span_falls, CROWDED,
             span_wait_max);
    if (four_windows > 0) begin
      $display("FIGURE egress_share_min_pct %0.1f", four_share_min);
      $display("FIGURE egress_wait_max_cycles %0d", four_wait_max);
    end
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
