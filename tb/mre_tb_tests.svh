// Engine testbench runs

  // Traffic sources, a group and a slot each
  logic [9:0] source_group [$];
  int source_slot [$];
  bit background_on;
  int background_depth;
  int background_sent;
  int background_limit;
  int replay_percent;
  bit balance_slices;

  initial begin
    background_on = 0;
    background_depth = 8;
    background_sent = 0;
    background_limit = 0;
    replay_percent = 0;
    balance_slices = 0;
  end

  // Groups with lists of the given receiver range in each chosen slice, and senders of each group
  task automatic program_sources(input bit [3:0] slices, input int groups, input int senders, input int low,
                                 input int high, input int first_index);
    logic [9:0] head;
    int receivers;
    int slot;
    logic [9:0] group;
    logic [127:0] window;
    for (int s = 0; s < 4; s++) begin
      if (!slices[s]) continue;
      program_templates(s, 8, 2);
      for (int g = 0; g < groups; g++) begin
        receivers = low + $urandom % (high - low + 1);
        program_list(s, receivers, 8, 256 * g, head);
        group = group_of(s, first_index + g);
        write_group(s, first_index + g, group_entry(head, receivers, 1));
        for (int k = 0; k < senders; k++) begin
          // Only the top word differs between these windows, so the low words stay staged
          slot = slot_next[s];
          slot_next[s]++;
          window = {32'($urandom), 32'h0, 64'd1000};
          if (k == 0)
            write_window(s, slot, window);
          else
            write_window_last(s, slot, window[127:96]);
          next_sequence[s][slot] = 64'd1001;
          source_group.push_back(group);
          source_slot.push_back(slot);
        end
      end
    end
    $display("cycle %0d: %0d sources programmed", cycle, source_group.size());
  endtask

  // Random descriptor of a random source, mostly fresh
  function automatic logic [255:0] source_descriptor();
    int pick;
    int chance;
    logic [1:0] slice;
    logic [63:0] sequence_number;
    // Feed the slice with the least work when asked, so that no slice runs dry behind another's backlog
    if (balance_slices && source_group.size() % 4 == 0) begin
      int load [4];
      int lightest;
      for (int k = 0; k < 4; k++) load[k] = model.copies_owed_by(k);
      foreach (ingress_queue[i])
        if (!ingress_queue[i].idle) load[slice_of(ingress_queue[i].descriptor[9:0])] += 8;
      lightest = $urandom % 4;
      for (int k = 0; k < 4; k++)
        if (load[k] < load[lightest]) lightest = k;
      pick = lightest * (source_group.size() / 4) + $urandom % (source_group.size() / 4);
    end else begin
      pick = $urandom % source_group.size();
    end
    slice = slice_of(source_group[pick]);
    chance = $urandom % 100;
    if (chance < replay_percent / 2 && next_sequence[slice][source_slot[pick]] > 1) begin
      sequence_number = next_sequence[slice][source_slot[pick]] - 1 - ($urandom % 3);
      return make_descriptor(source_group[pick], source_slot[pick], sequence_number, 16'($urandom));
    end
    if (chance < replay_percent) begin
      sequence_number = next_sequence[slice][source_slot[pick]] - 70 - ($urandom % 100);
      return make_descriptor(source_group[pick], source_slot[pick], sequence_number, 16'($urandom));
    end
    // Skip a few numbers now and then, so that later near-duplicates find clear bits
    if (chance < replay_percent + 5)
      next_sequence[slice][source_slot[pick]] += $urandom % 5;
    return fresh(source_group[pick], source_slot[pick]);
  endfunction

  // Keep the ingress queue filled while background_on is set
  task automatic background();
    while (background_on && (background_limit == 0 || background_sent < background_limit)) begin
      @(posedge clk);
      while (!core_in_reset && ingress_queue.size() < background_depth
             && (background_limit == 0 || background_sent < background_limit)) begin
        send(source_descriptor());
        background_sent++;
      end
    end
  endtask

  task automatic start_background(input int limit);
    background_on = 1;
    background_sent = 0;
    background_limit = limit;
    fork
      background();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    @(posedge clk);
  endtask

  // Rewrite every known source window that a reset left unknown
  task automatic restore_windows();
    logic [1:0] slice;
    for (int i = 0; i < source_group.size(); i++) begin
      slice = slice_of(source_group[i]);
      if (!model.window_known[slice][source_slot[i]]) begin
        write_window(slice, source_slot[i], {64'd0, next_sequence[slice][source_slot[i]] + 64'd100});
        next_sequence[slice][source_slot[i]] += 101;
      end
    end
  endtask

  task automatic wait_first_copy(input int serial, input int limit);
    int waited;
    waited = 0;
    while (model.records[serial].first_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Offer the next descriptor so that it is accepted on an even or odd cycle
  task automatic align(input int parity);
    wait_ingress_empty();
    while (cycle % 2 != parity) @(posedge clk);
  endtask

  task automatic wait_accepted(input logic [31:0] handle, output int serial);
    int waited;
    waited = 0;
    while (model.serial_of(handle) < 0 && waited < 20000) begin
      @(posedge clk);
      #(drive_ns);
      waited++;
    end
    serial = model.serial_of(handle);
    if (serial < 0) fail($sformatf("descriptor with handle %h never accepted", handle));
  endtask

  // Send one descriptor and wait until it is accepted
  task automatic send_and_wait(input logic [255:0] descriptor, output int serial);
    send(descriptor);
    serial = -1;
    while (serial < 0) begin
      @(posedge clk);
      #(drive_ns);
      if (model.records.size() > 0 && model.records[model.records.size() - 1].handle == descriptor[113:82])
        serial = model.records.size() - 1;
    end
  endtask

  // workload

  task automatic test_workload();
    longint window_start;
    longint window_end;
    int transfers_start;
    real load_from_ns;
    real load_to_ns;
    real idle_from_ns;
    real idle_to_ns;
    real rate;
    int bubbles;

    program_sources(4'b1111, 8, 4, 4, 14, 16);

    // Saturated traffic with both ports ready
    withdraw_percent = 3;
    replay_percent = 4;
    balance_slices = 1;
    background_depth = 8;
    start_background(2600);
    wait_cycles(400);
    window_start = cycle;
    transfers_start = transfers_total;
    load_from_ns = $realtime;

    // Note each port cycle without a transfer, with the copies each slice still owed
    bubbles = 0;
    repeat (3000) begin
      @(posedge clk);
      if (!(eg0_valid && eg0_ready) || !(eg1_valid && eg1_ready)) begin
        bubbles++;
        if (bubbles <= 5)
          $display("cycle %0d: egress bubble, eg0 valid %b eg1 valid %b, copies owed by slice %0d %0d %0d %0d", cycle,
                   eg0_valid, eg1_valid, model.copies_owed_by(0), model.copies_owed_by(1), model.copies_owed_by(2),
                   model.copies_owed_by(3));
      end
    end
    window_end = cycle;
    load_to_ns = $realtime;
    rate = real'(transfers_total - transfers_start) / real'(window_end - window_start);
    $display("cycle %0d: %0d copies in %0d cycles", cycle, transfers_total - transfers_start, window_end - window_start);
    $display("FIGURE egress_copies_per_cycle %0.3f", rate);
    $display("FIGURE load_from_ns %0.1f", load_from_ns);
    $display("FIGURE load_to_ns %0.1f", load_to_ns);

    // Random egress readiness for the rest of the traffic
    ready_percent[0] = 70;
    ready_percent[1] = 85;
    while (background_sent < background_limit) @(posedge clk);
    stop_background();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain("workload", 20000);

    // Idle window with clocks running
    wait_cycles(200);
    idle_from_ns = $realtime;
    wait_cycles(2000);
    idle_to_ns = $realtime;
    $display("FIGURE idle_from_ns %0.1f", idle_from_ns);
    $display("FIGURE idle_to_ns %0.1f", idle_to_ns);
    check_counters("workload");
  endtask

  // latency

  task automatic test_latency();
    int slot [4];
    logic [9:0] head;
    logic [9:0] group [4];
    int serial;
    int latency;
    int worst;
    for (int s = 0; s < 4; s++) begin
      program_templates(s, 4, 4);
      program_list(s, 3, 4, 16 * s, head);
      group[s] = group_of(s, 40 + s);
      write_group(s, 40 + s, group_entry(head, 3, 1));
      program_slot(s, slot[s], 64'd5000, 64'd0);
    end
    worst = 0;

    // Vary the idle gap so that arrivals fall in each phase of the window slots
    for (int phase = 0; phase < 8; phase++) begin
      for (int s = 0; s < 4; s++) begin
        drain("latency", 200);
        wait_cycles(20 + phase);
        align(phase % 2);
        send_and_wait(fresh(group[s], slot[s]), serial);
        wait_first_copy(serial, 200);
        latency = model.records[serial].first_cycle - model.records[serial].accept_cycle;
        if (model.records[serial].first_cycle < 0) begin
          fail($sformatf("latency: descriptor %0d of slice %0d sent no copy", serial, s));
          latency = 200;
        end
        if (latency > worst) worst = latency;
        $display("latency: slice %0d, accepted on cycle %0d, first copy after %0d cycles", s,
                 model.records[serial].accept_cycle, latency);
        if (latency > 14)
          fail($sformatf("latency: slice %0d first copy after %0d cycles, limit 14", s, latency));
      end
    end

    // Arrivals 0 to 7 cycles after the previous descriptor's last copy, while the slice clock may still run
    for (int gap = 0; gap < 8; gap++) begin
      for (int s = 0; s < 4; s++) begin
        drain("latency", 200);
        send_and_wait(fresh(group[s], slot[s]), serial);
        while (!model.records[serial].closed) @(posedge clk);
        wait_cycles(gap);
        send_and_wait(fresh(group[s], slot[s]), serial);
        wait_first_copy(serial, 200);
        latency = model.records[serial].first_cycle - model.records[serial].accept_cycle;
        if (model.records[serial].first_cycle < 0) latency = 200;
        if (latency > worst) worst = latency;
        $display("latency: slice %0d, %0d cycles after the last copy, accepted on cycle %0d, first copy after %0d cycles",
                 s, gap, model.records[serial].accept_cycle, latency);
        if (latency > 14)
          fail($sformatf("latency: slice %0d first copy after %0d cycles, limit 14", s, latency));
      end
    end
    drain("latency", 500);

    // Repeat one descriptor after a core reset, with 0 to 7 idle cycles after in_ready, in each slice
    for (int s = 0; s < 4; s++) begin
      int after_reset [8];
      for (int gap = 0; gap < 8; gap++) begin
        drain("latency", 200);

        // Let the model keep the slot's window, which it drops for descriptors of the last 64 cycles
        wait_cycles(64);
        core_reset(32);
        wait_in_ready();
        wait_cycles(gap);
        send_and_wait(fresh(group[s], slot[s]), serial);
        wait_first_copy(serial, 200);
        latency = model.records[serial].first_cycle - model.records[serial].accept_cycle;
        if (model.records[serial].first_cycle < 0) latency = 200;
        if (latency > worst) worst = latency;
        after_reset[gap] = latency;
        if (latency > 14)
          fail($sformatf("latency: slice %0d first copy after %0d cycles, limit 14", s, latency));
        if (latency != after_reset[0])
          fail($sformatf("latency: slice %0d, first copy after %0d cycles with %0d idle cycles after reset, %0d with none",
                         s, latency, gap, after_reset[0]));
      end
      $display("latency: slice %0d after a core reset and 0 to 7 idle cycles, first copy after %0d %0d %0d %0d %0d %0d %0d %0d cycles",
               s, after_reset[0], after_reset[1], after_reset[2], after_reset[3], after_reset[4], after_reset[5],
               after_reset[6], after_reset[7]);
    end
    drain("latency", 500);
    $display("FIGURE first_copy_cycles %0d", worst);
    check_counters("latency");
  endtask

  // replay

  task automatic test_replay();
    logic [9:0] head;
    logic [9:0] group_a;
    logic [9:0] group_b;
    logic [9:0] group_zero;
    logic [9:0] group_five;
    logic [9:0] group_off;
    logic [9:0] group_empty;
    logic [9:0] group_loop;
    int slot_a;
    int slot_b;
    int slot_c;
    int slot;
    int slot_zero;
    int slot_five;
    logic [63:0] base;
    logic [63:0] pattern [$];
    logic [127:0] window;
    logic [31:0] data;
    longint since;
    int serial;
    int checked_new;

    program_templates(0, 8, 4);
    program_templates(1, 4, 4);

    // Groups 0 and 5 both belong to slice 0, at indices 0 and 1
    program_list(0, 3, 8, 100, head);
    group_zero = 10'd0;
    write_group(0, 0, group_entry(head, 3, 1));
    program_list(0, 2, 8, 200, head);
    group_five = 10'd5;
    write_group(0, 1, group_entry(head, 2, 1));
    program_list(0, 2, 8, 300, head);
    group_a = group_of(0, 20);
    write_group(0, 20, group_entry(head, 2, 1));
    group_b = group_of(0, 21);
    write_group(0, 21, group_entry(head, 1, 1));
    program_list(1, 2, 4, 400, head);
    group_off = group_of(1, 30);
    write_group(1, 30, group_entry(head, 2, 0));
    group_empty = group_of(1, 31);
    write_group(1, 31, group_entry(head, 0, 1));

    // A list of two nodes that loops, walked with a count of 7
    write_node(1, 900, node_entry(0, 16'h9000, 1, 16'h9001, 10'd901));
    write_node(1, 901, node_entry(2, 16'h9002, 3, 16'h9003, 10'd900));
    group_loop = group_of(1, 32);
    write_group(1, 32, group_entry(10'd900, 7, 1));

    program_slot(0, slot_a, 64'd1000, 64'hFFFF_0000_0000_00F0);
    program_slot(0, slot_b, 64'd1000, 64'd0);
    program_slot(0, slot_c, 64'd0, 64'd0);
    program_slot(1, slot, 64'd7000, 64'd1);

    // Window edges
    $display("cycle %0d: window edges", cycle);
    pattern = '{64'd1001, 64'd1001, 64'd999, 64'd999, 64'd1000, 64'd1001 - 64, 64'd1001 - 63, 64'd1001 - 62,
                64'd1065, 64'd1001, 64'd1002, 64'd1130, 64'd1066, 64'd1067, 64'd1130 - 63, 64'd1130 - 64};
    foreach (pattern[i]) begin
      send(make_descriptor(group_a, slot_a, pattern[i], 16'($urandom)));
      send_idle(3);
    end
    send(make_descriptor(group_a, slot_c, 64'd0, 16'd10));
    send_idle(2);
    send(make_descriptor(group_a, slot_c, 64'd0, 16'd11));
    send_idle(2);
    send(make_descriptor(group_a, slot_c, 64'hFFFF_FFFF_FFFF_FFF0, 16'd12));
    send_idle(2);
    send(make_descriptor(group_a, slot_c, 64'hFFFF_FFFF_FFFF_FFFF, 16'd13));
    send_idle(2);
    send(make_descriptor(group_a, slot_c, 64'hFFFF_FFFF_FFFF_FFF0, 16'd14));
    send_idle(2);
    send(make_descriptor(group_a, slot_c, 64'hFFFF_FFFF_FFFF_FFB0, 16'd15));
    drain("replay edges", 500);

    // Duplicates and near-duplicates at spacings of 1 to 4 cycles, in both slot phases
    $display("cycle %0d: duplicates at short spacing", cycle);
    base = 64'd2000;
    for (int lead = 0; lead < 2; lead++) begin
      for (int spacing = 1; spacing <= 4; spacing++) begin
        pattern = '{base, base, base + 1, base, base + 1, base + 3, base + 2, base + 3, base + 2, base + 80, base + 17,
                    base + 79, base + 79};
        align(lead);
        foreach (pattern[i]) begin
          send(make_descriptor(group_a, slot_a, pattern[i], 16'($urandom)));
          if (i % 3 == 1) begin
            send_idle(spacing - 1);
            send(make_descriptor(group_b, slot_b, pattern[i], 16'($urandom)));
          end
          send_idle(spacing - 1);
        end
        base += 200;
        drain("replay spacing", 500);
      end
    end

    // Two group SAs of one sender in slice 0, on their own slots
    $display("cycle %0d: one sender on groups 0 and 5", cycle);
    program_slot(0, slot_zero, 64'd999_999, 64'hFFFF_FFFF_FFFF_FFFF);
    program_slot(0, slot_five, 64'd0, 64'd0);
    for (int i = 0; i < 4; i++) begin
      send(make_descriptor(group_zero, slot_zero, 64'd1_000_000 + i, 16'($urandom)));
      send(make_descriptor(group_five, slot_five, 64'd1 + i, 16'($urandom)));
    end
    drain("two group SAs", 500);
    for (int i = 0; i < 8; i++) begin
      if (model.records[model.records.size() - 1 - i].verdict[0] != FRESH)
        fail("two group SAs: model marks a descriptor as dropped");
    end

    // Disabled group leaves its window alone, and count 0 still updates it
    $display("cycle %0d: disabled group and count 0", cycle);
    for (int i = 0; i < 3; i++)
      send(make_descriptor(group_off, slot, 64'd7001 + i, 16'($urandom)));
    send(make_descriptor(group_empty, slot, 64'd7001, 16'($urandom)));
    send(make_descriptor(group_empty, slot, 64'd7001, 16'($urandom)));
    drain("disabled", 300);
    write_group(1, 30, {model.group_table[1][30][31:23], 1'b1, model.group_table[1][30][21:0]});
    send(make_descriptor(group_off, slot, 64'd7001, 16'($urandom)));
    send(make_descriptor(group_off, slot, 64'd7002, 16'($urandom)));
    send(make_descriptor(group_loop, slot, 64'd7003, 16'($urandom)));
    send(make_descriptor(group_loop, slot, 64'd7004, 16'($urandom)));
    drain("re-enabled", 300);

    // Window rewritten while descriptors of its slot are in flight
    $display("cycle %0d: window writes under traffic", cycle);
    for (int trial = 0; trial < 8; trial++) begin
      program_slot(0, slot, 64'd1000, 64'd0);
      write_register(slice_address(0, 14'(14'h1000 + slot * 4)), 32'd5000 + trial);
      write_register(slice_address(0, 14'(14'h1000 + slot * 4 + 1)), 32'd0);
      write_register(slice_address(0, 14'(14'h1000 + slot * 4 + 2)), 32'd1);
      for (int i = 0; i < 40; i++) begin
        send(make_descriptor(group_b, slot, 64'd1001 + i, 16'($urandom)));
        send_idle(trial % 3);
      end
      while (model.records.size() == 0 || model.records[model.records.size() - 1].slot != slot) @(posedge clk);
      repeat (trial * 3) @(posedge reg_clk);
      since = cycle - 64;
      write_register(slice_address(0, 14'(14'h1000 + slot * 4 + 3)), 32'd0);
      ingress_queue.delete();
      model.window_write_overlap(0, slot, since);
      drain("window write", 500);
      checked_new = 0;
      for (int n = model.records.size() - 1; n >= 0 && model.records[n].accept_cycle >= since; n--)
        if (model.records[n].slot == slot && model.records[n].chosen == 1) checked_new++;
      $display("window write %0d: %0d descriptors in flight were checked against the new entry", trial, checked_new);
      next_sequence[0][slot] = 64'd5000 + trial + 1;
      for (int w = 0; w < 4; w++)
        read_check(slice_address(0, 14'(14'h1000 + slot * 4 + w)));
      send(make_descriptor(group_b, slot, 64'd5000 + trial, 16'($urandom)));
      send(make_descriptor(group_b, slot, 64'd4940, 16'($urandom)));
      send(make_descriptor(group_b, slot, 64'd4990, 16'($urandom)));
      send(make_descriptor(group_b, slot, 64'd5001 + trial, 16'($urandom)));
      drain("after window write", 300);
    end
    check_counters("replay");
  endtask

  // order

  // Check the turns of one slice's lists, from the node reads that model.read_log holds
  // Every group must be distinct, so that no list gives up its turn. Two reads of a list more than
  // two reads apart belong to different turns. Returns the number of turns that ended in rotation.
  function automatic int check_turns(input string step, input int quota);
    int first_index [int];
    int last_index [int];
    int live [$];
    int reads [$];
    int effective;
    int live_lists;
    int start;
    int length;
    int rotations;
    effective = quota == 0 ? 1 : quota;
    rotations = 0;

    // Count the lists that have read a node and not yet their last one, at each read
    foreach (model.read_log[i]) begin
      if (!first_index.exists(model.read_log[i])) first_index[model.read_log[i]] = i;
      last_index[model.read_log[i]] = i;
    end
    foreach (model.read_log[i]) begin
      live_lists = 0;
      foreach (first_index[serial])
        if (first_index[serial] <= i && last_index[serial] >= i) live_lists++;
      live.push_back(live_lists);
    end

    // Split the reads of each list into turns
    foreach (first_index[serial]) begin
      reads.delete();
      foreach (model.read_log[i])
        if (model.read_log[i] == serial) reads.push_back(i);
      start = 0;
      for (int k = 1; k <= reads.size(); k++) begin
        if (k < reads.size() && reads[k] - reads[k - 1] <= 2) continue;
        length = k - start;
        if (k < reads.size()) begin
          rotations++;
          if (length < effective)
            fail($sformatf("%s: descriptor %0d went to the back after %0d nodes (reads %0d to %0d), QUOTA %0d", step,
                           serial, length, reads[start], reads[k - 1], quota));
        end
        if (length > effective && live[reads[start + effective - 1]] >= 3)
          fail($sformatf("%s: descriptor %0d read %0d nodes in one turn (reads %0d to %0d) while %0d lists were active, QUOTA %0d",
                         step, serial, length, reads[start], reads[k - 1], live[reads[start + effective - 1]], quota));
        start = k;
      end
    end
    return rotations;
  endfunction

  // Nine lists of distinct groups and one shared list in every slice, for the turn rounds
  logic [9:0] turn_group [4][9];
  logic [9:0] turn_head [4][9];
  int turn_slot [4];
  logic [9:0] shared_group [4];
  logic [9:0] shared_head [4];

  task automatic program_turn_lists();
    for (int s = 0; s < 4; s++) begin
      program_templates(s, 8, 2);
      program_slot(s, turn_slot[s], 64'd100, 64'd0);
      for (int i = 0; i < 9; i++) begin
        program_list(s, 48, 8, 40000 + 100 * i, turn_head[s][i]);
        turn_group[s][i] = group_of(s, 20 + i);
      end
    end
  endtask

  // More lists than contexts, of distinct groups, with every turn length checked
  task automatic turn_rounds();
    int slice;
    int quota;
    int rotations;
    int total;
    $display("cycle %0d: turn lengths under quota rotation", cycle);
    total = 0;
    for (int round = 0; round < 20; round++) begin
      slice = round % 4;
      quota = round / 4;
      write_register(slice_address(slice, 14'h2002), quota);
      for (int i = 0; i < 9; i++)
        write_group(slice, 20 + i, group_entry(turn_head[slice][i], 2 * (3 + $urandom % 22), 1));

      // Log the reads of one burst, sent back to back or with short gaps
      model.read_log.delete();
      model.read_log_slice = slice;
      for (int i = 0; i < 9; i++) begin
        send(fresh(turn_group[slice][i], turn_slot[slice]));
        if (round % 2 == 1) send_idle($urandom % 4);
      end
      drain("turns", 5000);
      model.read_log_slice = -1;
      rotations = check_turns($sformatf("turns round %0d", round), quota);
      $display("turns round %0d: slice %0d, QUOTA %0d, %0d node reads, %0d turns ended in rotation", round, slice,
               quota, model.read_log.size(), rotations);
      total += rotations;
      write_register(slice_address(slice, 14'h2002), 8);
    end
    if (total == 0) fail("turns: no list was ever sent to the back, so no turn was checked");
  endtask

  // Several lists of one group in different contexts, among lists of other groups, under quota rotation
  task automatic shared_group_rounds();
    logic [9:0] pick;
    int slice;
    int quota;
    $display("cycle %0d: lists of one group spread over the contexts", cycle);
    for (int s = 0; s < 4; s++) begin
      program_list(s, 40, 8, 50000, shared_head[s]);
      shared_group[s] = group_of(s, 30);
    end
    for (int round = 0; round < 40; round++) begin
      slice = round % 4;
      quota = 1 + $urandom % 4;
      write_register(slice_address(slice, 14'h2002), quota);
      write_group(slice, 30, group_entry(shared_head[slice], 2 * (8 + $urandom % 13), 1));
      for (int i = 0; i < 9; i++)
        write_group(slice, 20 + i, group_entry(turn_head[slice][i], 2 * (1 + $urandom % 24), 1));
      ready_percent[0] = (round % 3 == 2) ? 40 + $urandom % 60 : 100;
      ready_percent[1] = (round % 3 == 2) ? 40 + $urandom % 60 : 100;
      for (int i = 0; i < 10; i++) begin
        pick = ($urandom % 100 < 45) ? shared_group[slice] : turn_group[slice][$urandom % 9];
        send(fresh(pick, turn_slot[slice]));
        send_idle($urandom % 12);
      end
      drain("one group among others", 8000);
      write_register(slice_address(slice, 14'h2002), 8);
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
  endtask

  // Two lists of one group alone in an idle slice
  // Once the later list has read its first node, the older one is always ahead of it, so the walker
  // must alternate between them until the older one ends.
  task automatic pair_rounds();
    int slice;
    int serial [2];
    int first_later;
    int doubled;
    $display("cycle %0d: two lists of one group alone", cycle);
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      write_group(slice, 30, group_entry(shared_head[slice], 2 * (6 + $urandom % 12), 1));
      model.read_log.delete();
      model.read_log_slice = slice;
      send(fresh(shared_group[slice], turn_slot[slice]));
      send(fresh(shared_group[slice], turn_slot[slice]));
      drain("pair", 3000);
      model.read_log_slice = -1;
      serial[0] = model.read_log[0];
      serial[1] = -1;
      first_later = -1;
      foreach (model.read_log[i])
        if (first_later < 0 && model.read_log[i] != serial[0]) begin
          first_later = i;
          serial[1] = model.read_log[i];
        end
      doubled = 0;
      for (int i = first_later + 1; first_later >= 0 && i < model.read_log.size(); i++)
        if (model.read_log[i] == serial[0] && model.read_log[i - 1] == serial[0]) doubled++;
      $display("pair round %0d: slice %0d, descriptors %0d and %0d, later list first read at %0d of %0d", round,
               slice, serial[0], serial[1], first_later, model.read_log.size());
      if (first_later < 0 || doubled > 0)
        fail($sformatf("pair round %0d: the older list read %0d nodes in a row after the later list had started",
                       round, doubled + 1));
    end
  endtask

  // Two lists of one group behind four lists of other groups, some of them short
  // The older list of the group has many turns left when the later one is admitted, and it is ahead of
  // the later one from its first read on, so the later one must read before the older one ends.
  task automatic behind_rounds();
    int slice;
    int serial [2];
    int first_later;
    int last_older;
    $display("cycle %0d: two lists of one group behind other lists", cycle);
    for (int round = 0; round < 32; round++) begin
      slice = round % 4;
      write_register(slice_address(slice, 14'h2002), 1 + (round / 4) % 2);
      write_group(slice, 20, group_entry(turn_head[slice][0], 48, 1));
      write_group(slice, 21, group_entry(turn_head[slice][1], 2 * (3 + $urandom % 6), 1));
      write_group(slice, 22, group_entry(turn_head[slice][2], 48, 1));
      write_group(slice, 23, group_entry(turn_head[slice][3], 2 * (1 + $urandom % 4), 1));
      write_group(slice, 30, group_entry(shared_head[slice], 40, 1));
      model.read_log.delete();
      model.read_log_slice = slice;
      for (int i = 0; i < 4; i++) send(fresh(turn_group[slice][i], turn_slot[slice]));
      send(fresh(shared_group[slice], turn_slot[slice]));
      send_idle($urandom % 40);
      send(fresh(shared_group[slice], turn_slot[slice]));
      drain("behind", 3000);
      model.read_log_slice = -1;
      serial[1] = model.records.size() - 1;
      serial[0] = serial[1] - 1;
      first_later = -1;
      last_older = -1;
      foreach (model.read_log[i]) begin
        if (first_later < 0 && model.read_log[i] == serial[1]) first_later = i;
        if (model.read_log[i] == serial[0]) last_older = i;
      end
      $display("behind round %0d: slice %0d, later list first read at %0d, older list last read at %0d", round, slice,
               first_later, last_older);
      if (first_later < 0 || first_later > last_older)
        fail($sformatf("behind round %0d: the later list of the group waited for the older one to end", round));
      write_register(slice_address(slice, 14'h2002), 8);
    end
  endtask

  function automatic bit ended(input int serial);
    return model.records[serial].sent == model.records[serial].count[0];
  endfunction

  // Two lists of one group over every pair of contexts
  // Every other context holds a long list of another group, admitted before the pair. The pair's own
  // contexts are first given to short lists, and the two lists of the group are sent as these end, so
  // that a slice that takes the lowest free context places the older one in context older and the
  // later one in context later. The later list must then read its first node before the older list
  // reads its last, as in the behind rounds.
  task automatic placement_rounds();
    int slice;
    int round;
    int holder;
    int short_serial [2];
    int pair [2];
    int first_later;
    int last_older;
    int misplaced;
    $display("cycle %0d: two lists of one group over every pair of contexts", cycle);
    round = 0;
    misplaced = 0;
    for (int pass = 0; pass < 3; pass++)
      for (int older = 0; older < active_lists; older++)
        for (int later = 0; later < active_lists; later++) begin
          if (later == older) continue;
          slice = round % 4;
          round++;
          write_register(slice_address(slice, 14'h2002), 1 + pass % 2);
          write_group(slice, 30, group_entry(shared_head[slice], 2 * (later > older ? 3 + $urandom % 3 : 16 + $urandom % 4), 1));
          for (int i = 0; i < 4; i++) write_group(slice, 20 + i, group_entry(turn_head[slice][i], 48, 1));
          write_group(slice, 27, group_entry(turn_head[slice][7], later < older ? 24 : 12, 1));
          write_group(slice, 28, group_entry(turn_head[slice][8], 12, 1));
          model.read_log.delete();
          model.read_log_slice = slice;

          // Fill every context back to back, with shorter lists where the pair goes
          // The later list's context, when it is the lower one, gets the longer of the two, so that it is
          // still busy when the older list is admitted.
          holder = 0;
          for (int c = 0; c < active_lists; c++) begin
            if (c == older) begin
              send(fresh(turn_group[slice][8], turn_slot[slice]));
            end else if (c == later) begin
              send(fresh(turn_group[slice][7], turn_slot[slice]));
            end else begin
              send(fresh(turn_group[slice][holder], turn_slot[slice]));
              holder++;
            end
          end
          wait_ingress_empty();
          short_serial[0] = model.records.size() - active_lists + older;
          short_serial[1] = model.records.size() - active_lists + later;

          // Send each list of the group once the context it must take is the lowest free one
          if (later > older) begin
            while (!ended(short_serial[0]) || !ended(short_serial[1])) @(posedge clk);
            send_and_wait(fresh(shared_group[slice], turn_slot[slice]), pair[0]);
            send_and_wait(fresh(shared_group[slice], turn_slot[slice]), pair[1]);
          end else begin
            while (!ended(short_serial[0])) @(posedge clk);
            if (ended(short_serial[1])) misplaced++;
            send_and_wait(fresh(shared_group[slice], turn_slot[slice]), pair[0]);
            while (!ended(short_serial[1])) @(posedge clk);
            send_and_wait(fresh(shared_group[slice], turn_slot[slice]), pair[1]);
          end
          drain("placement", 8000);
          model.read_log_slice = -1;

          // The later list must not wait for the older one to end
          first_later = -1;
          last_older = -1;
          foreach (model.read_log[i]) begin
            if (first_later < 0 && model.read_log[i] == pair[1]) first_later = i;
            if (model.read_log[i] == pair[0]) last_older = i;
          end
          $display("placement round %0d: slice %0d, contexts %0d and %0d, later list first read at %0d, older list last read at %0d",
                   round, slice, older, later, first_later, last_older);
          if (first_later < 0 || first_later > last_older)
            fail($sformatf("placement round %0d (contexts %0d and %0d): the later list of the group waited for the older one to end",
                           round, older, later));
          write_register(slice_address(slice, 14'h2002), 8);
        end
    $display("placement rounds: %0d done, %0d with the lower context freed too early", round, misplaced);
  endtask

  task automatic test_order();
    logic [31:0] data;
    logic [9:0] head;
    logic [9:0] group_long [6];
    int length [6];
    logic [9:0] group_short;
    logic [9:0] group_middle [3];
    logic [9:0] group_change;
    logic [9:0] group_other;
    int slot;
    int serial [7];
    int remaining;
    int bound;
    int waited;
    logic [63:0] entry;
    logic [31:0] new_entry;
    int before_change [$];
    int after_change [$];

    read_register(slice_address(2, 14'h2008), data);
    active_lists = data[2:0];
    $display("ACTIVE_LISTS reads %0d", active_lists);
    if (active_lists != mre_pkg::ACTIVE_LISTS || active_lists < 2 || active_lists > 6)
      fail($sformatf("CONFIG reads ACTIVE_LISTS %0d, expected %0d", active_lists, mre_pkg::ACTIVE_LISTS));
    read_check(slice_address(2, 14'h2002));

    program_templates(2, 8, 3);
    program_slot(2, slot, 64'd100, 64'd0);
    for (int i = 0; i < 6; i++) begin
      length[i] = 160 + 24 * i;
      program_list(2, length[i], 8, 1000 * i, head);
      group_long[i] = group_of(2, 10 + i);
      write_group(2, 10 + i, group_entry(head, length[i], 1));
    end
    program_list(2, 2, 8, 9000, head);
    group_short = group_of(2, 9);
    write_group(2, 9, group_entry(head, 2, 1));

    // Quota preemption lets a third list in before the first two end
    for (int quota = 4; quota >= 0; quota -= 4) begin
      write_register(slice_address(2, 14'h2002), quota);
      read_check(slice_address(2, 14'h2002));
      for (int i = 0; i < 3; i++) send_and_wait(fresh(group_long[i], slot), serial[i]);
      wait_first_copy(serial[2], 2000);
      $display("quota %0d: third list starts with %0d and %0d copies of the first two sent", quota,
               model.records[serial[0]].sent, model.records[serial[1]].sent);
      if (active_lists >= 3) begin
        if (model.records[serial[2]].first_cycle < 0 || model.records[serial[0]].sent > length[0] / 2
            || model.records[serial[1]].sent > length[1] / 2)
          fail($sformatf("quota %0d: third list waited for the first two (%0d and %0d copies sent)", quota,
                         model.records[serial[0]].sent, model.records[serial[1]].sent));
      end
      drain("quota", 3000);
    end
    write_register(slice_address(2, 14'h2002), 8);

    // Several lists of one group under quota preemption, so that a list sent to the back must not be passed
    $display("cycle %0d: lists of one group under quota preemption", cycle);
    program_list(2, 19, 8, 30000, head);
    group_middle[0] = group_of(2, 8);
    write_group(2, 8, group_entry(head, 19, 1));
    program_list(2, 10, 8, 31000, head);
    group_middle[1] = group_of(2, 7);
    write_group(2, 7, group_entry(head, 10, 1));
    program_list(2, 12, 8, 32000, head);
    group_middle[2] = group_of(2, 6);
    write_group(2, 6, group_entry(head, 12, 1));
    for (int round = 0; round < 40; round++) begin
      data = 1 + $urandom % 4;
      write_register(slice_address(2, 14'h2002), data);
      ready_percent[0] = 30 + $urandom % 71;
      ready_percent[1] = 30 + $urandom % 71;
      $display("cycle %0d: round %0d, QUOTA %0d, ports ready %0d%% and %0d%%", cycle, round, data, ready_percent[0],
               ready_percent[1]);
      for (int i = 0; i < 8; i++) begin
        send(fresh(group_middle[($urandom % 2) ? 0 : $urandom % 3], slot));
        send_idle($urandom % 24);
      end
      drain("one group under quota", 6000);
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    write_register(slice_address(2, 14'h2002), 8);

    // Every context busy with a long list, then a short one waits for the stated bound
    for (int quota = 8; quota >= 2; quota -= 6) begin
      write_register(slice_address(2, 14'h2002), quota);
      for (int i = 0; i < active_lists; i++) send_and_wait(fresh(group_long[i], slot), serial[i]);
      for (int i = 0; i < active_lists; i++) wait_first_copy(serial[i], 4000);
      send_and_wait(fresh(group_short, slot), serial[6]);
      remaining = 1 << 30;
      for (int i = 0; i < active_lists; i++)
        if (model.records[serial[i]].count[0] - model.records[serial[i]].sent < remaining)
          remaining = model.records[serial[i]].count[0] - model.records[serial[i]].sent;
      bound = 2 * active_lists * quota * ((remaining + 2 * quota - 1) / (2 * quota)) + 32 + 14;
      wait_first_copy(serial[6], 6000);
      waited = model.records[serial[6]].first_cycle - model.records[serial[6]].accept_cycle;
      $display("quota %0d: short list waited %0d cycles, bound %0d (shortest active list had %0d receivers left)",
               quota, waited, bound, remaining);
      if (model.records[serial[6]].first_cycle < 0 || waited > bound)
        fail($sformatf("quota %0d: short list waited %0d cycles, bound %0d", quota, waited, bound));
      drain("bound", 8000);
    end
    write_register(slice_address(2, 14'h2002), 8);

    // Group list changed under traffic: R is in the last node of the old list and the first of the new
    $display("cycle %0d: group list changed under traffic", cycle);
    ready_percent[0] = 12;
    ready_percent[1] = 12;
    program_list(2, 120, 8, 20000, head);
    entry = model.node_table[2][head + 59];
    group_change = group_of(2, 50);
    write_group(2, 50, group_entry(head, 120, 1));
    group_other = group_of(2, 51);
    write_group(2, 51, group_entry(head, 40, 1));
    for (int trial = 0; trial < 2; trial++) begin
      send_and_wait(fresh(group_change, slot), serial[0]);
      wait_first_copy(serial[0], 2000);
      send(fresh(group_change, slot));
      send(fresh(group_other, slot));
      wait_ingress_empty();

      // New nodes, with R first
      write_node(2, node_next[2], node_entry(entry[31:24], entry[47:32], 8'd1, 16'hBEEF, 10'(node_next[2] + 1)));
      write_node(2, node_next[2] + 1, node_entry(8'd2, 16'hBEE0, 8'd3, 16'hBEE1, 10'(node_next[2])));
      new_entry = group_entry(10'(node_next[2]), 4, 1);
      node_next[2] += 2;
      model.group_write_begin(2, 50, new_entry);
      write_group(2, 50, new_entry);
      if (model.records[serial[0]].sent >= 120)
        fail("group change: the old list ended before the group write, so the case was not exercised");
      read_register(slice_address(2, 14'h2000), data);
      if (120 - model.records[serial[0]].sent > 8 && data[2] !== 1'b1)
        fail($sformatf("group change: STATUS %h shows no group hold while the old list runs", data));
      for (int i = 0; i < 3; i++) send(fresh(group_change, slot));

      // A second group write while the first one's hold may still stand
      ack_may_wait = 1;
      new_entry = group_entry(head, 30 + trial, 1);
      model.group_write_begin(2, 51, new_entry);
      write_group(2, 51, new_entry);
      ack_may_wait = 0;
      $display("group change: second group write acknowledged after %0d reg_clk cycles", last_ack_cycles);
      for (int i = 0; i < 2; i++) send(fresh(group_other, slot));
      drain("group change", 8000);

      // Back to the long list for the next trial
      write_group(2, 50, group_entry(head, 120, 1));
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;

    // Exact turn lengths, then one group spread over the contexts
    program_turn_lists();
    turn_rounds();
    shared_group_rounds();
    pair_rounds();
    behind_rounds();
    placement_rounds();
    check_counters("order");
  endtask

  // backpressure

  task automatic test_backpressure();
    logic [9:0] head;
    logic [9:0] single [4];
    int slot [4];
    program_sources(4'b1111, 4, 3, 2, 9, 60);

    // Each port stalled alone under traffic, in long stalls with short breaks
    replay_percent = 2;
    gap_percent = 20;
    for (int port = 0; port < 2; port++) begin
      $display("cycle %0d: eg%0d stalled", cycle, port);
      ready_percent[1 - port] = 80;
      start_background(0);
      for (int burst = 0; burst < 6; burst++) begin
        ready_percent[port] = 0;
        wait_cycles(150 + $urandom % 250);
        ready_percent[port] = 100;
        wait_cycles(5 + $urandom % 20);
      end
      stop_background();
      ready_percent[port] = 100;
      ready_percent[1 - port] = 100;
      drain("port stall", 10000);
    end

    // Both ports random
    ready_percent[0] = 40;
    ready_percent[1] = 55;
    start_background(600);
    while (background_sent < background_limit) @(posedge clk);
    stop_background();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain("random ready", 10000);
    gap_percent = 0;

    // One-receiver descriptors against returned credits of idle slices
    $display("cycle %0d: one-receiver descriptors under backpressure", cycle);
    for (int s = 0; s < 4; s++) begin
      program_list(s, 1, 8, 5000, head);
      single[s] = group_of(s, 90);
      write_group(s, 90, group_entry(head, 1, 1));
      program_slot(s, slot[s], 64'd10, 64'd0);
    end
    check_counters("before credits");
    core_reset(32);
    wait_in_ready();
    for (int round = 0; round < 6; round++) begin
      ready_percent[0] = 0;
      ready_percent[1] = 0;
      for (int i = 0; i < 3 + round * 2; i++)
        for (int s = 0; s < 4; s++)
          if (s == round % 4 || round >= 4) send(fresh(single[s], slot[s]));
      wait_ingress_empty();
      wait_cycles(300);
      ready_percent[0] = round % 2 ? 100 : 0;
      ready_percent[1] = 100;
      wait_cycles(150);
      ready_percent[0] = 100;
      drain("credits", 2000);
    end
    egress_turns();
    check_counters("backpressure");
  endtask

  // eg0 alone takes slices 0 to 2 in turn while eg1 is stalled with the copies of slice 3
  task automatic egress_turns();
    logic [9:0] head;
    logic [9:0] long_group [3];
    int long_slot [3];
    logic [9:0] pair_group [2];
    int pair_slot [2];
    int order [3];
    int taken [$];
    int left [3];
    int accepted;
    int serial;
    bit counting;
    longint window_start;
    int repeats;
    for (int s = 0; s < 3; s++) begin
      program_list(s, 40, 8, 8000, head);
      long_group[s] = group_of(s, 97);
      write_group(s, 97, group_entry(head, 40, 1));
      program_slot(s, long_slot[s], 64'd10, 64'd0);
    end
    for (int k = 0; k < 2; k++) begin
      program_list(2 + k, 2, 8, 8100, head);
      pair_group[k] = group_of(2 + k, 96);
      write_group(2 + k, 96, group_entry(head, 2, 1));
      program_slot(2 + k, pair_slot[k], 64'd10, 64'd0);
    end

    for (int round = 0; round < 6; round++) begin
      // Fill eg0 with two copies of slice 2, then eg1 with two of slice 3
      ready_percent[0] = 0;
      ready_percent[1] = 0;
      wait_cycles(4);
      send(fresh(pair_group[0], pair_slot[0]));
      wait_ingress_empty();
      wait_cycles(40);
      send(fresh(pair_group[1], pair_slot[1]));
      wait_ingress_empty();
      wait_cycles(40);
      if (!(eg0_valid && slice_of_copy(eg0_desc) == 2 && eg1_valid && slice_of_copy(eg1_desc) == 3))
        fail($sformatf("egress turns: bench set-up left eg0 valid %b and eg1 valid %b, expected slice 2 at eg0 and 3 at eg1",
                       eg0_valid, eg1_valid));

      // Open eg0 and send a 40-receiver list to each of slices 0 to 2, in a changing order
      order[0] = round % 3;
      order[1] = (round + 1 + round / 3) % 3;
      order[2] = 3 - order[0] - order[1];
      ready_percent[0] = 100;
      wait_cycles(8);
      accepted = model.records.size();
      for (int k = 0; k < 3; k++) send(fresh(long_group[order[k]], long_slot[order[k]]));
      wait_ingress_empty();
      for (int k = 0; k < 3; k++) left[k] = 40;
      taken.delete();
      window_start = model.records[model.records.size() - 1].accept_cycle + 20;

      // Once every list has had 20 cycles to reach the spine, and while each has more than 12 copies left, eg0 must
      // never take two copies of one slice in a row
      counting = 1;
      repeats = 0;
      for (int waited = 0; waited < 400 && left[0] + left[1] + left[2] > 0; waited++) begin
        @(posedge clk);
        if (eg0_valid === 1'b1 && eg0_ready === 1'b1) begin
          serial = model.serial_of(eg0_desc[223:192]);
          if (serial < accepted) continue;
          taken.push_back(model.records[serial].slice);
          if (counting && (left[0] <= 12 || left[1] <= 12 || left[2] <= 12)) counting = 0;
          if (counting && cycle >= window_start && taken.size() > 1 && taken[$] == taken[$ - 1]) begin
            repeats++;
            if (repeats <= 3)
              fail($sformatf("egress turns: cycle %0d, eg0 took slice %0d twice in a row while slices 0 to 2 had %0d %0d %0d copies left",
                             cycle, taken[$], left[0], left[1], left[2]));
          end
          left[model.records[serial].slice]--;
        end
      end
      if (left[0] + left[1] + left[2] > 0)
        fail($sformatf("egress turns: eg0 left %0d %0d %0d copies of slices 0 to 2 with eg1 stalled", left[0], left[1],
                       left[2]));
      $display("egress turns round %0d: lists in slices %0d %0d %0d, eg0 took %0s", round, order[0], order[1], order[2],
               turn_text(taken, 24));
      ready_percent[1] = 100;
      drain("egress turns", 2000);
    end
  endtask

  function automatic string turn_text(input int taken [$], input int count);
    string text;
    text = "";
    for (int i = 0; i < taken.size() && i < count; i++) text = {text, $sformatf("%0d", taken[i])};
    return {text, taken.size() > count ? "..." : ""};
  endfunction

  // registers

  // DRAIN read swept over the start of a held list
  // With both ports stalled, a one-receiver list held behind a group write starts as soon as the older
  // list has sent its last copy, and its copy is built while the spine is full. It is then the only
  // marked copy in the slice, between the walker and the output queue, for a single cycle. Each trial
  // moves the egress pulse that releases it by one clk cycle, or the read by a quarter reg_clk period.
  task automatic drain_at_release();
    logic [31:0] data;
    logic [9:0] head;
    logic [9:0] held_group;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    int slot;
    int serial [2];
    int delay;
    int pulses;
    int outstanding;
    int checked;
    $display("cycle %0d: DRAIN as a held list starts", cycle);
    program_templates(3, 4, 4);
    program_slot(3, slot, 64'd1, 64'd0);
    program_list(3, 8, 4, 6000, head);
    held_group = group_of(3, 170);
    old_entry = group_entry(head, 8, 1);
    write_group(3, 170, old_entry);
    program_list(3, 1, 4, 6100, head);
    new_entry = group_entry(head, 1, 1);
    checked = 0;
    for (int trial = 0; trial < 96; trial++) begin
      delay = trial % 24;
      ready_percent[0] = 0;
      ready_percent[1] = 0;
      send_and_wait(fresh(held_group, slot), serial[0]);
      wait_cycles(100);
      model.group_write_begin(3, 170, new_entry);
      write_group(3, 170, new_entry);
      send_and_wait(fresh(held_group, slot), serial[1]);
      write_register(slice_address(3, 14'h2001), 32'd1);

      // One copy leaves per pulse, and DRAIN is read across each pulse while the slice must hold marked copies
      pulses = 0;
      while (model.records[serial[1]].sent == 0 && pulses < 20) begin
        outstanding = 8 - model.records[serial[0]].sent + 1 - model.records[serial[1]].sent;
        if (outstanding > SPINE_COPIES) begin
          @(posedge reg_clk);
          #(reg_period_ns * (trial / 24) / 4.0);
          fork
            begin
              wait_cycles(delay);
              egress_pulse();
            end
            read_register(slice_address(3, 14'h2001), data);
          join
          outstanding = 8 - model.records[serial[0]].sent + 1 - model.records[serial[1]].sent;
          if (outstanding > SPINE_COPIES) checked++;
          if (data[0] !== 1'b1 && outstanding > SPINE_COPIES)
            fail($sformatf("DRAIN reads %h with %0d marked copies not yet transferred (trial %0d)", data,
                           outstanding, trial));
        end else begin
          egress_pulse();
        end
        pulses++;
      end
      ready_percent[0] = 100;
      ready_percent[1] = 100;
      drain("held list", 2000);
      read_register(slice_address(3, 14'h2001), data);
      if (data[0] !== 1'b0)
        fail($sformatf("DRAIN reads %h after the held list ended", data));
      write_group(3, 170, old_entry);
    end
    $display("DRAIN as a held list starts: %0d reads with marked copies in the slice", checked);
    if (checked == 0) fail("DRAIN as a held list starts: no read was made with marked copies in the slice");
  endtask

  // Copies waiting in a slice behind stalled ports
  // With both ports stalled, a list of more receivers than the spine holds ends its walk with its last
  // copies queued in the slice. The slice must then read busy in the spine's STATUS and keep DRAIN at 1
  // until those copies have left for the spine.
  task automatic queue_at_stall();
    logic [31:0] data;
    logic [9:0] head;
    logic [9:0] list_head [4];
    logic [9:0] list_group [4];
    logic [9:0] single_group [4];
    int slot [4];
    int serial [$];
    int slice;
    int receivers;
    int outstanding;
    int checked;
    $display("cycle %0d: copies queued in a slice behind stalled ports", cycle);
    for (int s = 0; s < 4; s++) begin
      program_templates(s, 4, 4);
      program_slot(s, slot[s], 64'd1, 64'd0);
      program_list(s, 10, 4, 8000 + 100 * s, list_head[s]);
      list_group[s] = group_of(s, 182);
      program_list(s, 1, 4, 8050 + 100 * s, head);
      single_group[s] = group_of(s, 183);
      write_group(s, 183, group_entry(head, 1, 1));
    end

    checked = 0;
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      receivers = 7 + $urandom % 3;
      ready_percent[0] = 0;
      ready_percent[1] = 0;

      // Send one list of several receivers, or as many one-receiver lists
      serial.delete();
      if (round < 4) begin
        write_group(slice, 182, group_entry(list_head[slice], receivers, 1));
        send(fresh(list_group[slice], slot[slice]));
      end else begin
        for (int i = 0; i < receivers; i++) send(fresh(single_group[slice], slot[slice]));
      end
      wait_ingress_empty();
      for (int i = model.records.size() - (round < 4 ? 1 : receivers); i < model.records.size(); i++)
        serial.push_back(i);
      wait_cycles(200);

      // Busy and DRAIN while the slice holds copies
      read_register(16'h3000, data);
      if (data[3:0] !== 4'(1 << slice))
        fail($sformatf("queued copies: spine STATUS %h with copies of slice %0d waiting in the slice", data, slice));
      read_register(slice_address(slice, 14'h2000), data);
      if (data[0] !== 1'b1)
        fail($sformatf("queued copies: slice %0d STATUS %h while it holds copies", slice, data));
      write_register(slice_address(slice, 14'h2001), 32'd1);

      // Release one copy at a time while more than the spine can hold are left
      do begin
        outstanding = 0;
        foreach (serial[i]) outstanding += model.records[serial[i]].count[0] - model.records[serial[i]].sent;
        if (outstanding <= SPINE_COPIES) break;
        read_register(slice_address(slice, 14'h2001), data);
        if (data[0] !== 1'b1)
          fail($sformatf("queued copies: slice %0d DRAIN %h with %0d marked copies not transferred", slice, data,
                         outstanding));
        read_register(16'h3000, data);
        if (data[slice] !== 1'b1)
          fail($sformatf("queued copies: spine STATUS %h with %0d copies of slice %0d not transferred", data,
                         outstanding, slice));
        checked++;
        egress_pulse();
        wait_cycles(20);
      end while (1);
      $display("queued copies round %0d: slice %0d, %0d copies, %0d checks so far", round, slice, receivers, checked);

      // Drain, then both must read idle
      ready_percent[0] = 100;
      ready_percent[1] = 100;
      drain("queued copies", 2000);
      read_register(slice_address(slice, 14'h2001), data);
      if (data[0] !== 1'b0)
        fail($sformatf("queued copies: slice %0d DRAIN %h after its copies left", slice, data));
      read_register(16'h3000, data);
      if (data[3:0] !== 4'd0)
        fail($sformatf("queued copies: spine STATUS %h after every copy left", data));
    end
    if (checked < 8) fail($sformatf("queued copies: only %0d checks with copies held in a slice", checked));
  endtask

  // Lists that wait for a context after a DRAIN write
  // Every context runs a marked list when two more descriptors arrive, so they wait for a context. They
  // passed their window check after the write, so DRAIN must fall once the marked lists have ended.
  task automatic drain_behind_contexts();
    logic [31:0] data;
    logic [9:0] head;
    logic [9:0] head_of [4];
    int slot;
    int marked [$];
    int later [2];
    int left;
    int waited;
    int s;
    read_register(slice_address(0, 14'h2008), data);
    active_lists = data[2:0];
    for (int round = 0; round < 8; round++) begin
      s = round % 4;
      $display("cycle %0d: DRAIN with lists waiting for a context in slice %0d", cycle, s);
      program_slot(s, slot, 64'd1, 64'd0);
      if (round < 4) program_list(s, 240, 4, 9000 + 500 * s, head_of[s]);
      head = head_of[s];
      for (int i = 0; i < active_lists; i++) write_group(s, 184 + i, group_entry(head, 100 + 4 * i, 1));
      for (int i = 0; i < 2; i++) write_group(s, 192 + i, group_entry(head, 240 - 20 * i, 1));
      write_register(slice_address(s, 14'h2002), 1 + (round + round / 4) % 4);

      // Fill every context, then mark those lists
      marked.delete();
      for (int i = 0; i < active_lists; i++) begin
        send_and_wait(fresh(group_of(s, 184 + i), slot), later[0]);
        marked.push_back(later[0]);
      end
      wait_cycles(20);
      write_register(slice_address(s, 14'h2001), 32'd1);
      for (int i = 0; i < 2; i++) send_and_wait(fresh(group_of(s, 192 + i), slot), later[i]);
      foreach (marked[i])
        if (model.records[marked[i]].count[0] - model.records[marked[i]].sent <= 8)
          fail($sformatf("DRAIN behind contexts: marked list %0d nearly ended before the later lists arrived",
                         marked[i]));
      read_register(slice_address(s, 14'h2001), data);
      if (data[0] !== 1'b1) fail($sformatf("DRAIN behind contexts: slice %0d DRAIN %h while marked lists run", s, data));

      // Wait for the marked lists to end
      waited = 0;
      do begin
        left = 0;
        foreach (marked[i]) left += model.records[marked[i]].count[0] - model.records[marked[i]].sent;
        @(posedge clk);
        waited++;
      end while (left > 0 && waited < 5000);
      wait_cycles(40);
      left = 1 << 30;
      for (int i = 0; i < 2; i++)
        if (model.records[later[i]].count[0] - model.records[later[i]].sent < left)
          left = model.records[later[i]].count[0] - model.records[later[i]].sent;
      $display("DRAIN behind contexts: marked lists ended with at least %0d copies of each later list to go", left);
      if (left <= 8) fail("DRAIN behind contexts: a later list ended too early to test");
      read_register(slice_address(s, 14'h2001), data);
      if (data[0] !== 1'b0)
        fail($sformatf("DRAIN behind contexts: slice %0d DRAIN %h after the marked lists ended", s, data));
      read_register(slice_address(s, 14'h2000), data);
      if (data[1] !== 1'b0 || data[0] !== 1'b1)
        fail($sformatf("DRAIN behind contexts: slice %0d STATUS %h while unmarked lists run", s, data));
      drain("DRAIN behind contexts", 5000);
      write_register(slice_address(s, 14'h2002), 8);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [255:0] value;
    logic [9:0] head;
    logic [9:0] group_long [2];
    int slot;
    int serial [2];
    logic [15:0] unmapped [$];
    logic [15:0] aliases [$];

    // Reset values
    for (int s = 0; s < 4; s++) begin
      read_check(slice_address(s, 14'h2002));
      read_check(slice_address(s, 14'h2008));
      read_register(slice_address(s, 14'h2001), data);
      if (data[0] !== 1'b0) fail($sformatf("slice %0d DRAIN %h after reset", s, data));
    end
    check_counters("after reset");

    // Background traffic on slices 0 and 1 while slices 2 and 3 are programmed and read
    program_sources(4'b0011, 4, 2, 2, 8, 100);
    replay_percent = 3;
    gap_percent = 30;
    start_background(0);

    $display("cycle %0d: tables of slices 2 and 3 under traffic", cycle);
    for (int s = 2; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        write_template(s, t, random_template(), 1);
        for (int w = 0; w < 8; w++) read_check(slice_address(s, 14'(t * 8 + w)));
      end
      for (int n = 0; n < 4; n++) begin
        write_node(s, 256 * n + n, {$urandom, $urandom});
        read_check(slice_address(s, 14'(14'h0800 + (256 * n + n) * 2)));
        read_check(slice_address(s, 14'(14'h0800 + (256 * n + n) * 2 + 1)));
      end
      for (int slot_index = 250; slot_index < 252; slot_index++) begin
        write_window(s, slot_index, {$urandom, $urandom, $urandom, $urandom});
        for (int w = 0; w < 4; w++) read_check(slice_address(s, 14'(14'h1000 + slot_index * 4 + w)));
      end
      write_group(s, 200, $urandom);
      read_check(slice_address(s, 14'h1400 + 200));

      // Staged words are not visible before the commit
      value = random_template();
      for (int w = 0; w < 7; w++) write_register(slice_address(s, 14'(8 * 1 + w)), value[32 * w +: 32]);
      for (int w = 0; w < 8; w++) read_check(slice_address(s, 14'(8 * 1 + w)));
      write_register(slice_address(s, 14'(8 * 1 + 7)), value[255:224]);
      for (int w = 0; w < 8; w++) read_check(slice_address(s, 14'(8 * 1 + w)));

      // The staging register keeps its words, and is shared by the tables
      write_register(slice_address(s, 14'(8 * 2 + 7)), $urandom);
      for (int w = 0; w < 8; w++) read_check(slice_address(s, 14'(8 * 2 + w)));
      write_register(slice_address(s, 14'h0800 + 2 * 10), $urandom);
      write_register(slice_address(s, 14'(8 * 3 + 7)), $urandom);
      for (int w = 0; w < 8; w++) read_check(slice_address(s, 14'(8 * 3 + w)));
      write_register(slice_address(s, 14'h1000 + 4 * 252 + 3), $urandom);
      for (int w = 0; w < 4; w++) read_check(slice_address(s, 14'(14'h1000 + 4 * 252 + w)));
      write_register(slice_address(s, 14'h0800 + 2 * 11 + 1), $urandom);
      read_check(slice_address(s, 14'h0800 + 2 * 11));
      read_check(slice_address(s, 14'h0800 + 2 * 11 + 1));

      // Last entries of each table
      write_template(s, 255, random_template(), 1);
      read_check(slice_address(s, 14'h07FF));
      write_node(s, 1023, {$urandom, $urandom});
      read_check(slice_address(s, 14'h0FFE));
      read_check(slice_address(s, 14'h0FFF));
      write_window(s, 255, {$urandom, $urandom, $urandom, $urandom});
      read_check(slice_address(s, 14'h13FC));
      read_check(slice_address(s, 14'h13FF));
      write_group(s, 255, $urandom);
      read_check(slice_address(s, 14'h14FF));
    end

    // Unmapped addresses read 0 and ignore writes
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 3; g++) write_group(s, g, group_entry(10'($urandom), 5, 0));
    unmapped = '{16'h7000, 16'h7FFF, 16'hB000, 16'hBFFF, 16'hF000, 16'hFFFF, 16'h3006, 16'h3FFF, 16'h1500, 16'h1FFF,
                 16'h2009, 16'h2FFF, 16'h5500, 16'h9FFF, 16'hE00F};
    foreach (unmapped[i]) read_check(unmapped[i]);
    aliases = '{16'h7004, 16'hB005, 16'hF004, 16'h3406, 16'h2102, 16'h2802, 16'h9502, 16'h1600, 16'h7002, 16'h5602};
    foreach (aliases[i]) write_register(aliases[i], 32'h0000_0033);
    foreach (unmapped[i]) read_check(unmapped[i]);
    for (int s = 0; s < 4; s++) begin
      read_check(slice_address(s, 14'h2002));
      for (int g = 0; g < 3; g++) read_check(slice_address(s, 14'(14'h1400 + g)));
    end
    read_check(slice_address(2, 14'h1400 + 200));
    read_check(slice_address(3, 14'h1400 + 200));

    // Slice and spine registers while traffic runs
    read_register(16'h3000, data);
    $display("spine STATUS under traffic %h", data);
    read_register(slice_address(0, 14'h2000), data);
    $display("slice 0 STATUS under traffic %h", data);
    for (int s = 0; s < 4; s++)
      for (int a = 0; a < 9; a++) begin
        read_register(slice_address(s, 14'(14'h2000 + a)), data);
      end
    stop_background();
    drain("register traffic", 5000);
    check_counters("register traffic");
    gap_percent = 0;

    // Counters take the written value and wrap
    $display("cycle %0d: counters", cycle);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 5; k++)
        write_register(slice_address(s, 14'(14'h2003 + k)), 32'hFFFF_FFF0 + k);
    write_register(16'h3004, 32'hFFFF_FFFE);
    write_register(16'h3005, 32'hFFFF_FFF0);
    check_counters("written counters");
    replay_percent = 30;
    start_background(60);
    while (background_sent < background_limit) @(posedge clk);
    stop_background();
    drain("counter wrap", 3000);
    check_counters("wrapped counters");

    // DRAIN marks the lists started so far
    $display("cycle %0d: DRAIN", cycle);
    program_templates(2, 8, 1);
    program_slot(2, slot, 64'd1, 64'd0);
    for (int i = 0; i < 2; i++) begin
      program_list(2, 300 + 400 * i, 8, 4000 * i, head);
      group_long[i] = group_of(2, 150 + i);
      write_group(2, 150 + i, group_entry(head, 300 + 400 * i, 1));
    end
    ready_percent[0] = 25;
    ready_percent[1] = 25;
    send_and_wait(fresh(group_long[0], slot), serial[0]);
    wait_first_copy(serial[0], 1000);
    write_register(slice_address(2, 14'h2001), 32'd1);
    send_and_wait(fresh(group_long[1], slot), serial[1]);
    read_register(slice_address(2, 14'h2001), data);
    if (300 - model.records[serial[0]].sent > 8 && data[0] !== 1'b1)
      fail($sformatf("DRAIN reads %h with the marked list still sending", data));
    read_register(slice_address(2, 14'h2000), data);
    if (data[0] !== 1'b1 || data[1] !== 1'b1 || data[6:4] == 0)
      fail($sformatf("slice 2 STATUS %h while two lists run and a drain is pending", data));
    read_register(16'h3000, data);
    if (data[2] !== 1'b1)
      fail($sformatf("spine STATUS %h while slice 2 is busy", data));
    while (model.records[serial[0]].sent < 300) @(posedge clk);
    wait_cycles(40);
    if (700 - model.records[serial[1]].sent > 8) begin
      read_register(slice_address(2, 14'h2001), data);
      if (data[0] !== 1'b0)
        fail($sformatf("DRAIN reads %h after the marked list ended (a later list still runs)", data));
    end else begin
      fail("DRAIN: the unmarked list ended too early to test");
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain("drain", 5000);
    check_counters("drain");
    drain_at_release();
    queue_at_stall();
    drain_behind_contexts();

    // Accesses in the first cycle after each reset
    $display("cycle %0d: accesses right after resets", cycle);
    write_register(slice_address(1, 14'h2002), 32'd77);
    fork
      core_reset(32);
      begin
        @(posedge rst_n);
        read_check(slice_address(1, 14'h2002));
        write_group(1, 5, group_entry(10'd3, 9, 0));
        read_check(slice_address(1, 14'h1405));
      end
    join
    wait_in_ready();
    register_reset(8);
    read_check(slice_address(1, 14'h1405));
    register_reset(8);
    write_register(16'h3004, 32'h1234_5678);
    read_check(16'h3004);
    write_register(16'h3004, 32'd0);
    check_counters("registers");
  endtask

  // full_group

  task automatic test_full_group();
    logic [9:0] group;
    int slot;
    logic [31:0] data;
    program_templates(3, 8, 8);
    program_slot(3, slot, 64'd77, 64'd0);

    // Every node in one list, each receiver once
    $display("cycle %0d: writing 1024 nodes", cycle);
    for (int n = 0; n < 1024; n++)
      write_node(3, n, node_entry($urandom % 8, 16'(2 * n), $urandom % 8, 16'(2 * n + 1), 10'((n + 1) % 1024)));
    group = group_of(3, 77);
    write_group(3, 77, group_entry(10'd0, 2048, 1));
    read_check(slice_address(3, 14'h1400 + 77));
    read_register(slice_address(3, 14'h1400 + 77), data);
    if (data[21:10] != 12'd2048)
      fail($sformatf("group entry count reads %0d, expected 2048", data[21:10]));
    $display("cycle %0d: two descriptors of 2048 receivers", cycle);
    send(fresh(group, slot));
    send(fresh(group, slot));
    send(make_descriptor(group, slot, 64'd78, 16'd1));
    drain("full group", 12000);
    check_counters("full group");
  endtask

  // resets

  // Offer a descriptor of a slot that no reset touched in the first cycle after rst_n rises
  task automatic core_reset_with_request(input int cycles, input logic [9:0] group, input int slot);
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
    send(fresh(group, slot));
  endtask

  // One trial of a register-port reset at the given cycle of a table write
  task automatic register_reset_trial(input int slice, input int delay, input logic [15:0] target,
                                      input logic [15:0] other, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] other_value;
    logic [31:0] seen;
    logic [31:0] mask;
    int phase;
    model.expected_read(target, old_value, mask);
    model.expected_read(other, other_value, mask);

    // Run the handshake by hand and reset the port delay reg_clk cycles after reg_req rose
    @(posedge reg_clk);
    #1;
    reg_write = 1;
    reg_addr = target;
    reg_wdata = data;
    reg_req = 1;
    phase = 0;
    for (int k = 0; k < delay; k++) begin
      @(posedge reg_clk);
      if (phase == 0 && reg_ack === 1'b1) begin
        phase = 1;
        #1;
        reg_req = 0;
      end else if (phase == 1 && reg_ack === 1'b0) begin
        phase = 2;
      end
    end
    #2.1;
    reg_rst_n = 0;
    #0.1;
    register_in_reset = 1;
    reg_req = 0;
    reg_write = $urandom;
    reg_addr = other;
    reg_wdata = $urandom;
    repeat (8) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    register_in_reset = 0;

    // Read the target in the first cycle after release
    read_register(target, seen);
    if (seen !== old_value && seen !== data)
      fail($sformatf("register reset at cycle %0d of a write to %h: reads %h, expected old %h or new %h", delay,
                     target, seen, old_value, data));
    if (seen === data && data !== old_value) model.register_write(target, data);
    read_check(other);
    $display("register reset at cycle %0d of the write to %h (%s): entry %s", delay, target,
             phase == 0 ? "before reg_ack" : phase == 1 ? "reg_ack high" : "handshake done",
             seen === data ? "written" : "unchanged");
  endtask

  task automatic test_resets();
    logic [9:0] group_quiet [4];
    int slot_quiet [4];
    logic [9:0] head;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] target;
    bit acknowledged;
    real ack_time;
    int s;

    program_sources(4'b1111, 3, 2, 2, 8, 120);
    for (int i = 0; i < 4; i++) begin
      program_list(i, 2, 8, 7000, head);
      group_quiet[i] = group_of(i, 140);
      write_group(i, 140, group_entry(head, 2, 1));
      program_slot(i, slot_quiet[i], 64'd50, 64'd0);
    end

    // Core reset alone in mid-traffic, then a descriptor and a register read in the first cycle after it
    for (int trial = 0; trial < 4; trial++) begin
      write_register(slice_address(trial, 14'h2002), 32'd3);
      gap_percent = 10 * trial;
      ready_percent[0] = 100 - 20 * trial;
      start_background(0);
      wait_cycles(200 + $urandom % 300);
      stop_background();
      $display("cycle %0d: core reset in mid-traffic, %0d copies owed", cycle, model.copies_owed());
      fork
        core_reset_with_request(32, group_quiet[trial], slot_quiet[trial]);
        begin
          @(posedge rst_n);
          read_check(slice_address(trial, 14'h2002));
        end
      join
      wait_in_ready();
      $display("cycle %0d: in_ready back %0d cycles after release", cycle, cycle - core_release_cycle);
      ready_percent[0] = 100;
      drain("after core reset", 1000);
      check_counters("after core reset");
      restore_windows();
    end
    gap_percent = 0;

    // Register-port reset alone in each cycle of a table write, with traffic running
    start_background(0);
    for (int delay = 0; delay < 20; delay++) begin
      s = 2 + delay % 2;
      target = slice_address(s, 14'(14'h0800 + 2 * (600 + delay) + 1));
      write_node(s, 600 + delay, {$urandom, $urandom});
      write_node(s, 700 + delay, {$urandom, $urandom});
      write_register(slice_address(s, 14'(14'h0800 + 2 * (600 + delay))), $urandom);
      register_reset_trial(s, delay, target, slice_address(s, 14'(14'h0800 + 2 * (700 + delay) + 1)), $urandom);
      read_check(slice_address(s, 14'(14'h0800 + 2 * (600 + delay))));
    end
    for (int delay = 0; delay < 20; delay++) begin
      s = delay % 4;
      write_group(s, 200 + delay, group_entry(10'($urandom), 3, 0));
      write_group(s, 220 + delay, group_entry(10'($urandom), 3, 0));
      register_reset_trial(s, delay, slice_address(s, 14'(14'h1400 + 200 + delay)),
                           slice_address(s, 14'(14'h1400 + 220 + delay)), group_entry(10'($urandom), 5, 0));
    end
    stop_background();
    drain("register resets", 2000);

    // Core reset alone in each cycle of a register write: the write waits and is then done in full
    for (int delay = 0; delay < 16; delay++) begin
      s = delay % 4;
      value = group_entry(10'($urandom), 4, 0);
      acknowledged = 0;
      fork
        begin
          ack_may_wait = 1;
          write_group(s, 240 + delay % 8, value);
          ack_may_wait = 0;
          acknowledged = 1;
          ack_time = last_ack_ns;
        end
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge reg_clk);
          #1.3;
          core_reset(32);
        end
      join
      if (ack_time > core_release_ns && ack_time - core_release_ns > 48 * period_ns + 5 * reg_period_ns)
        fail($sformatf("register write delayed by a core reset: reg_ack %0.1f ns after rst_n rose", ack_time - core_release_ns));
      read_check(slice_address(s, 14'(14'h1400 + 240 + delay % 8)));
      wait_in_ready();
    end
    restore_windows();

    // Both resets together with traffic and a register write in flight
    for (int delay = 0; delay < 6; delay++) begin
      s = delay % 4;
      start_background(0);
      wait_cycles(150);
      stop_background();
      write_group(s, 232 + delay, group_entry(10'($urandom), 4, 0));
      write_group(s, 250, group_entry(10'($urandom), 4, 0));
      value = group_entry(10'($urandom), 6, 0);
      target = slice_address(s, 14'(14'h1400 + 232 + delay));
      @(posedge reg_clk);
      #1;
      reg_write = 1;
      reg_addr = target;
      reg_wdata = value;
      reg_req = 1;
      repeat (delay * 2) @(posedge reg_clk);
      #2.1;
      rst_n = 0;
      reg_rst_n = 0;
      core_in_reset = 1;
      core_assert_ns = $realtime;
      model.core_reset(cycle);
      ingress_queue.delete();
      #0.1;
      register_in_reset = 1;
      reg_req = 0;
      reg_addr = slice_address(s, 14'(14'h1400 + 250));
      reg_wdata = $urandom;
      fork
        begin
          repeat (32) @(posedge clk);
          #(drive_ns / 2);
          rst_n = 1;
          core_in_reset = 0;
          core_release_cycle = cycle;
    ready_seen = 0;
          core_release_ns = $realtime;
          send(fresh(group_quiet[s], slot_quiet[s]));
        end
        begin
          repeat (8) @(posedge reg_clk);
          #1;
          reg_rst_n = 1;
          register_in_reset = 0;
        end
      join
      read_register(target, data);
      if (data !== value && data !== model.group_table[s][232 + delay])
        fail($sformatf("both resets: group entry reads %h, expected old %h or new %h", data,
                       model.group_table[s][232 + delay], value));
      if (data === value) model.register_write(target, value);
      read_check(slice_address(s, 14'(14'h1400 + 250)));
      wait_in_ready();
      drain("both resets", 1000);
      check_counters("both resets");
      restore_windows();
    end

    // Traffic after all of it
    start_background(300);
    while (background_sent < background_limit) @(posedge clk);
    stop_background();
    drain("resets", 3000);
    check_counters("resets");
  endtask

  // sensor

  // Sensor status fields
  task automatic read_sensor(output logic [31:0] status, output real acknowledged_ns);
    read_register(16'h3002, status);
    acknowledged_ns = last_ack_ns;
  endtask

  // Request a conversion and wait for its reading, checking the reading and the time it took
  task automatic conversion(input string step, input logic [11:0] reading, input bit check_start);
    logic [31:0] status;
    logic [31:0] control;
    real write_ns;
    real seen_ns;
    int started;
    int polls;
    tsensor_stim_pkg::reading = reading;
    started = tsensor_stim_pkg::conversions;
    write_register(16'h3001, 32'd1);
    write_ns = last_ack_ns;

    // Soon after the write the conversion must still be running
    read_register(16'h3001, control);
    read_sensor(status, seen_ns);
    if (check_start && seen_ns - write_ns < 50.0) begin
      if (control[0] !== 1'b1 || status[13] !== 1'b1 || status[12] !== 1'b0)
        fail($sformatf("%s: %0.1f ns after the request SENSOR_CONTROL %h SENSOR_STATUS %h", step, seen_ns - write_ns,
                       control, status));
    end
    polls = 0;
    while (status[12] !== 1'b1 && polls < 40) begin
      read_sensor(status, seen_ns);
      polls++;
    end
    if (status[12] !== 1'b1)
      fail($sformatf("%s: no reading after %0.1f ns", step, seen_ns - write_ns));
    else if (seen_ns - write_ns > 7 * 16 * period_ns + 60.0)
      fail($sformatf("%s: reading valid %0.1f ns after the request, limit 7 sns_clk periods", step, seen_ns - write_ns));
    if (status[11:0] !== reading || status[13] !== 1'b0)
      fail($sformatf("%s: SENSOR_STATUS %h, expected reading %h, not in progress", step, status, reading));
    if (tsensor_stim_pkg::conversions - started != 1)
      fail($sformatf("%s: %0d conversions started for one request", step, tsensor_stim_pkg::conversions - started));
    read_register(16'h3001, control);
    if (control[0] !== 1'b0)
      fail($sformatf("%s: SENSOR_CONTROL %h after the reading", step, control));
    $display("%s: reading %h valid %0.1f ns after the request", step, status[11:0], seen_ns - write_ns);
  endtask

  task automatic alarm_expect(input string step, input bit now, input bit seen);
    logic [31:0] status;
    real unused;
    read_sensor(status, unused);
    if (status[14] !== now || status[15] !== seen)
      fail($sformatf("%s: SENSOR_STATUS %h, expected alarm now %0d seen %0d", step, status, now, seen));
  endtask

  task automatic test_sensor();
    logic [31:0] status;
    real first_ns;
    real second_ns;
    real unused;
    int started;
    bit acknowledged;
    real ack_ns;
    int at_release;
    int after;

    // After reset: no reading, no alarm
    read_sensor(status, unused);
    if (status[15:12] !== 4'd0)
      fail($sformatf("SENSOR_STATUS %h after reset", status));

    // Conversions over the reading's bits
    conversion("conversion", 12'h3A5, 1);
    conversion("conversion", 12'hFFF, 1);
    conversion("conversion", 12'h000, 1);
    conversion("conversion", 12'hC5A, 1);

    // A request during a conversion is ignored
    tsensor_stim_pkg::reading = 12'h123;
    started = tsensor_stim_pkg::conversions;
    write_register(16'h3001, 32'd1);
    first_ns = last_ack_ns;
    write_register(16'h3001, 32'd1);
    second_ns = last_ack_ns;
    repeat (40) @(posedge reg_clk);
    read_sensor(status, unused);
    if (second_ns - first_ns < 50.0 && tsensor_stim_pkg::conversions - started != 1)
      fail($sformatf("second request during a conversion started %0d conversions", tsensor_stim_pkg::conversions - started));
    if (status[12] !== 1'b1 || status[11:0] !== 12'h123)
      fail($sformatf("SENSOR_STATUS %h after two requests", status));
    repeat (60) @(posedge reg_clk);
    read_sensor(status, unused);
    if (status[12] !== 1'b1)
      fail($sformatf("SENSOR_STATUS %h: reading went invalid with no new request", status));

    // Alarm now, seen and clear
    $display("cycle %0d: alarm", cycle);
    alarm_expect("alarm low", 0, 0);
    tsensor_stim_pkg::alarm = 1;
    #(53 * period_ns);
    alarm_expect("alarm high", 1, 1);
    tsensor_stim_pkg::alarm = 0;
    #(53 * period_ns);
    alarm_expect("alarm gone", 0, 1);
    write_register(16'h3003, 32'd0);
    alarm_expect("clear with bit 0 low", 0, 1);
    write_register(16'h3003, 32'd1);
    alarm_expect("alarm cleared", 0, 0);
    tsensor_stim_pkg::alarm = 1;
    #(53 * period_ns);
    write_register(16'h3003, 32'd1);
    alarm_expect("clear while high", 1, 1);
    tsensor_stim_pkg::alarm = 0;
    #(53 * period_ns);
    write_register(16'h3003, 32'd1);
    alarm_expect("cleared after the alarm", 0, 0);

    // Core reset during a conversion, then a request in the first cycle after it
    $display("cycle %0d: core reset during a conversion", cycle);
    tsensor_stim_pkg::reading = 12'h0F0;
    write_register(16'h3001, 32'd1);
    #(27 * period_ns);
    fork
      core_reset(32);
      begin
        @(posedge rst_n);
        conversion("request in the first cycle after reset", 12'h70E, 0);
      end
    join
    read_sensor(status, unused);
    if (status[11:0] !== 12'h70E)
      fail($sformatf("SENSOR_STATUS %h after the conversion that followed the reset", status));

    // Reading invalid after a reset
    core_reset(32);
    read_sensor(status, unused);
    if (status[12] !== 1'b0)
      fail($sformatf("SENSOR_STATUS %h: reading still valid after a core reset", status));

    // A conversion request that waits through a core reset
    $display("cycle %0d: conversion request held by a core reset", cycle);
    for (int delay = 0; delay < 4; delay++) begin
      tsensor_stim_pkg::reading = 12'(12'h111 * (delay + 1));
      started = tsensor_stim_pkg::conversions;
      acknowledged = 0;
      fork
        core_reset(64);
        begin
          repeat (1 + delay) @(posedge reg_clk);
          ack_may_wait = 1;
          write_register(16'h3001, 32'd1);
          ack_may_wait = 0;
          ack_ns = last_ack_ns;
        end
      join
      if (ack_ns < core_release_ns)
        fail($sformatf("conversion request acknowledged %0.1f ns before rst_n rose", core_release_ns - ack_ns));
      if (ack_ns - core_release_ns > 48 * period_ns + 5 * reg_period_ns)
        fail($sformatf("conversion request acknowledged %0.1f ns after rst_n rose", ack_ns - core_release_ns));
      first_ns = $realtime;
      status = '0;
      while (status[12] !== 1'b1 && $realtime - first_ns < 425 * period_ns) read_sensor(status, unused);
      if (status[12] !== 1'b1 || status[11:0] !== tsensor_stim_pkg::reading)
        fail($sformatf("conversion requested during reset: SENSOR_STATUS %h, expected reading %h", status,
                       tsensor_stim_pkg::reading));
      if (tsensor_stim_pkg::conversions - started != 1)
        fail($sformatf("conversion requested during reset: %0d conversions", tsensor_stim_pkg::conversions - started));
      $display("request held by reset at reg cycle %0d: acknowledged %0.1f ns after release, reading %h", delay,
               ack_ns - core_release_ns, status[11:0]);
    end

    // Core reset swept over a conversion request, so that it meets REQ high at some step
    $display("cycle %0d: core reset swept over a conversion request", cycle);
    for (int step = 0; step < 24; step++) begin
      started = tsensor_stim_pkg::conversions;
      tsensor_stim_pkg::reading = 12'(12'h0A0 + step);
      fork
        begin
          ack_may_wait = 1;
          write_register(16'h3001, 32'd1);
          ack_may_wait = 0;
          ack_ns = last_ack_ns;
        end
        begin
          @(posedge reg_req);
          #((4.0 + 2.5 * step) * period_ns / 0.941);
          core_reset(32);
          at_release = tsensor_stim_pkg::conversions;
        end
      join
      #(425 * period_ns);
      after = tsensor_stim_pkg::conversions;
      read_register(16'h3001, status);
      if (status[0] !== 1'b0)
        fail($sformatf("reset at step %0d of a request: conversion still in progress 400 ns after the release", step));
      if (after - started > 1)
        fail($sformatf("reset at step %0d of a request: %0d conversions for one request", step, after - started));
      if (ack_ns < core_assert_ns && after != at_release)
        fail($sformatf("reset at step %0d of a request: a conversion started after the release with no request", step));
      if (step % 6 == 0)
        $display("reset %0.1f ns after reg_req: acknowledged %s, %0d conversions before and %0d after the release",
                 (4.0 + 2.5 * step) * period_ns / 0.941, ack_ns < core_assert_ns ? "before the reset" : "after it", at_release - started,
                 after - at_release);
    end
    conversion("conversion after the sweep", 12'h5A5, 1);

    // Alarm state after a reset with the alarm high
    tsensor_stim_pkg::alarm = 1;
    core_reset(32);
    #(64 * period_ns);
    alarm_expect("alarm high through a reset", 1, 1);
    tsensor_stim_pkg::alarm = 0;
    #(53 * period_ns);
    write_register(16'h3003, 32'd1);
    alarm_expect("alarm cleared after the reset", 0, 0);

    // Capture mode, in which sns_clk is clk, entered and left during a core reset
    // The sensor model answers in 0.2 ns here, because the engine captures its outputs half a clk period after its edge.
    $display("cycle %0d: conversions with test_mode high and scan_en low", cycle);
    fork
      core_reset(32);
      begin
        @(negedge rst_n);
        test_mode = 1;
        tsensor_stim_pkg::output_delay = 0.2ns;
      end
    join
    for (int trial = 0; trial < 4; trial++) begin
      tsensor_stim_pkg::reading = 12'(12'h6C3 ^ (12'h111 * trial));
      started = tsensor_stim_pkg::conversions;
      write_register(16'h3001, 32'd1);
      ack_ns = last_ack_ns;
      read_sensor(status, first_ns);
      if (status[13:12] !== 2'b01 || status[11:0] !== tsensor_stim_pkg::reading)
        fail($sformatf("capture mode: SENSOR_STATUS %h %0.1f ns after the request, expected reading %h valid", status,
                       first_ns - ack_ns, tsensor_stim_pkg::reading));
      if (tsensor_stim_pkg::conversions - started != 1)
        fail($sformatf("capture mode: %0d conversions for one request", tsensor_stim_pkg::conversions - started));
      $display("capture mode: reading %h valid at the first read, %0.1f ns after the request", status[11:0],
               first_ns - ack_ns);
    end
    fork
      core_reset(32);
      begin
        @(negedge rst_n);
        test_mode = 0;
        tsensor_stim_pkg::output_delay = 2.0ns;
      end
    join
    conversion("conversion after capture mode", 12'h2B4, 1);
  endtask

  // soak

  task automatic test_soak();
    logic [31:0] data;
    int slice;
    program_sources(4'b1111, 6, 3, 1, 20, 30);
    replay_percent = 10;
    withdraw_percent = 5;
    start_background(0);

    // Random readiness and gaps, with register traffic that does not touch tables in use
    for (int phase = 0; phase < 24; phase++) begin
      ready_percent[0] = 30 + $urandom % 71;
      ready_percent[1] = 30 + $urandom % 71;
      gap_percent = ($urandom % 3) * 15;
      slice = $urandom % 4;
      case ($urandom % 5)
        0: write_register(slice_address(slice, 14'h2002), $urandom % 16);
        1: write_template(slice, 8 + $urandom % 8, random_template(), 1);
        2: write_register(slice_address(slice, 14'h2001), 32'd1);
        3: read_register(slice_address(slice, 14'h2000), data);
        default: read_check(slice_address(slice, 14'(14'h1400 + 30 + $urandom % 6)));
      endcase
      wait_cycles(300 + $urandom % 400);
      if (phase == 12) begin
        $display("cycle %0d: core reset during the soak", cycle);
        stop_background();
        core_reset(32 + $urandom % 16);
        wait_in_ready();
        restore_windows();
        start_background(0);
      end
    end
    stop_background();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    gap_percent = 0;
    drain("soak", 20000);
    check_counters("soak");
  endtask

  // model_cases

  function automatic logic [255:0] case_template(input logic [15:0] payload_length, input logic [7:0] traffic_class,
                                                 input logic [19:0] flow_label, input logic [7:0] hop_limit,
                                                 input logic [127:0] destination, input logic [14:0] next_hop);
    logic [255:0] value;
    value = '0;
    value[191:188] = 4'd6;
    value[187:180] = traffic_class;
    value[179:160] = flow_label;
    value[159:144] = payload_length;
    value[143:136] = 8'd50;
    value[135:128] = hop_limit;
    value[127:0] = destination;
    value[206:192] = next_hop;
    return value;
  endfunction

  function automatic logic [255:0] case_descriptor(input logic [63:0] sequence_number, input logic [31:0] handle,
                                                   input logic [15:0] length = 16'd64);
    logic [255:0] value;
    value = '0;
    value[9:0] = 10'd21;
    value[17:10] = 8'd7;
    value[81:18] = sequence_number;
    value[113:82] = handle;
    value[129:114] = length;
    return value;
  endfunction

  // Window slot 7 of slice 1 against literal values
  task automatic expect_window(input string step, input logic [63:0] high, input logic [63:0] bitmap);
    logic [31:0] word [4];
    for (int w = 0; w < 4; w++) begin
      read_check(slice_address(1, 14'(14'h1000 + 7 * 4 + w)));
      read_register(slice_address(1, 14'(14'h1000 + 7 * 4 + w)), word[w]);
    end
    if ({word[3], word[2], word[1], word[0]} !== {bitmap, high})
      fail($sformatf("%s: window slot 7 reads H %0d B %h, expected H %0d B %h", step, {word[1], word[0]},
                     {word[3], word[2]}, high, bitmap));
  endtask

  task automatic expect_verdicts(input string step, input int first, input verdict_t first_verdict, input int second,
                                 input verdict_t second_verdict);
    verdict_t seen [2];
    int serial [2];
    serial[0] = first;
    serial[1] = second;
    for (int i = 0; i < 2; i++) begin
      seen[i] = model.records[serial[i]].verdict[model.records[serial[i]].chosen < 0 ? 0 : model.records[serial[i]].chosen];
    end
    if (seen[0] != first_verdict || seen[1] != second_verdict)
      fail($sformatf("%s: verdicts %s and %s, expected %s and %s", step, verdict_name(seen[0]), verdict_name(seen[1]),
                     verdict_name(first_verdict), verdict_name(second_verdict)));
  endtask

  task automatic test_model_cases();
    logic [9:0] filler [6];
    int filler_slot [6];
    int serial [3];
    int fillers;
    int case_handle;
    longint since;
    bit busy;
    logic [31:0] data;
    logic [255:0] expected_copies [3];
    logic [9:0] queued;
    int queued_slot;
    int queue_ahead;
    int waited;

    if (!$value$plusargs("queue_ahead=%d", queue_ahead)) queue_ahead = 6;
    read_register(slice_address(1, 14'h2008), data);
    fillers = data[2:0];

    // Tables of the list walk case
    write_template(1, 1, case_template(16'd16, 8'd0, 20'd0, 8'd64, 128'h20010db8000000000000000000000001, 15'h1234), 1);
    write_template(1, 2, case_template(16'hfff0, 8'd184, 20'd74565, 8'd255, 128'hff0e0000000000000000000000000002,
                                       15'h7fff), 1);
    write_template(1, 3, case_template(16'd40, 8'd0, 20'd0, 8'd64, 128'h3, 15'h1), 1);
    write_node(1, 5, {6'd0, 10'd9, 16'h2222, 8'd2, 16'h1111, 8'd1});
    write_node(1, 9, {6'd0, 10'd0, 16'h4444, 8'd1, 16'h3333, 8'd3});
    write_window(1, 7, '0);
    write_group(1, 5, {9'd0, 1'b1, 12'd3, 10'd5});

    // Three receivers from two nodes, payload length wrap, replay of the same sequence
    $display("cycle %0d: list walk", cycle);
    model.keep_history = 1;
    send(case_descriptor(64'd0, 32'hcafef00d, 16'd100));
    send(case_descriptor(64'd0, 32'hcafef00e, 16'd100));
    drain("list walk", 300);
    model.keep_history = 0;
    expected_copies[0] = 256'h12341111cafef00d600000000074324020010db8000000000000000000000001;
    expected_copies[1] = 256'h7fff2222cafef00d6b812345005432ffff0e0000000000000000000000000002;
    expected_copies[2] = 256'h80013333cafef00d60000000008c324000000000000000000000000000000003;
    if (model.history.size() != 3)
      fail($sformatf("list walk: %0d copies, expected 3", model.history.size()));
    for (int i = 0; i < 3 && i < model.history.size(); i++)
      if (model.history[i] !== expected_copies[i])
        fail($sformatf("list walk: copy %0d is %h, expected %h", i, model.history[i], expected_copies[i]));
    expect_window("list walk", 64'd0, 64'd1);
    write_group(1, 5, {9'd0, 1'b1, 12'd2, 10'd5});

    // Filler lists of 2,048 receivers on nodes 10 to 1023, which loop back to node 10
    $display("cycle %0d: filler lists", cycle);
    write_register(slice_address(1, 14'h0800 + 2 * 10), {8'd2, 16'hF000, 8'd3});
    for (int n = 10; n < 1024; n++)
      write_register(slice_address(1, 14'(14'h0800 + 2 * n + 1)), {6'd0, 10'(n == 1023 ? 10 : n + 1), 16'(n)});
    for (int f = 0; f < fillers; f++) begin
      filler[f] = group_of(1, 6 + f);
      write_group(1, 6 + f, {9'd0, 1'b1, 12'd2048, 10'd10});
      program_slot(1, filler_slot[f], 64'd0, 64'd0);
    end
    case_handle = 16'h100;

    // MC1 and MC5 A: duplicate at spacings of 1 to 4 cycles, with and without busy contexts
    for (int phase = 0; phase < 2; phase++) begin
      for (int spacing = 1; spacing <= 4; spacing++) begin
        for (int loaded = 0; loaded < 2; loaded++) begin
          write_window(1, 7, '0);
          if (loaded) begin
            for (int f = 0; f < fillers; f++) send_and_wait(fresh(filler[f], filler_slot[f]), serial[0]);
            wait_first_copy(serial[0], 200);
          end
          align(phase);
          send(case_descriptor(64'd0, case_handle));
          send_idle(spacing - 1);
          send(case_descriptor(64'd0, case_handle + 1));
          wait_accepted(case_handle, serial[0]);
          wait_accepted(case_handle + 1, serial[1]);
          case_handle += 2;
          $display("%s phase %0d: duplicate %0d cycles behind", loaded ? "MC1" : "MC5 A", phase,
                   model.records[serial[1]].accept_cycle - model.records[serial[0]].accept_cycle);
          drain("MC1", 20000);
          expect_verdicts(loaded ? "MC1" : "MC5 A", serial[0], FRESH, serial[1], REPLAYED);
          expect_window(loaded ? "MC1" : "MC5 A", 64'd0, 64'd1);
        end
      end
    end

    // MC2: stalled check across a jump of 64
    for (int phase = 0; phase < 2; phase++) begin
      write_window(1, 7, {64'd2, 64'd1});
      for (int f = 0; f < fillers; f++) send_and_wait(fresh(filler[f], filler_slot[f]), serial[0]);
      wait_first_copy(serial[0], 200);
      align(phase);
      send(case_descriptor(64'd65, case_handle));
      send(case_descriptor(64'd0, case_handle + 1));
      wait_accepted(case_handle, serial[0]);
      wait_accepted(case_handle + 1, serial[1]);
      $display("MC2 phase %0d: second descriptor %0d cycle behind", phase,
               model.records[serial[1]].accept_cycle - model.records[serial[0]].accept_cycle);
      case_handle += 2;
      drain("MC2", 20000);
      expect_verdicts("MC2", serial[0], FRESH, serial[1], STALE);
      expect_window("MC2", 64'd65, 64'd1);
    end

    // MC3 and MC5 B: re-key swept over the cycles after a descriptor of the slot
    $display("cycle %0d: MC3 re-key sweep", cycle);
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay <= 40; delay++) begin
        write_window(1, 7, '0);
        write_register(slice_address(1, 14'h1000 + 7 * 4), 32'd100);
        write_register(slice_address(1, 14'h1000 + 7 * 4 + 1), 32'd0);
        write_register(slice_address(1, 14'h1000 + 7 * 4 + 2), 32'd0);
        align(phase);
        send_and_wait(case_descriptor(64'd0, case_handle++), serial[0]);
        since = model.records[serial[0]].accept_cycle;
        wait_cycles(delay);
        write_register(slice_address(1, 14'h1000 + 7 * 4 + 3), 32'd0);
        model.window_write_overlap(1, 7, since);
        send_and_wait(case_descriptor(64'd0, case_handle++), serial[1]);
        drain("MC3", 300);
        if (model.records[serial[1]].verdict[0] != STALE)
          fail("MC3: model does not predict the second descriptor as stale");
        expect_window("MC3", 64'd100, 64'd0);
      end
    end

    // MC4: re-key while a descriptor waits for its check behind busy contexts. Short lists queued after the
    // second filler fill the slice's queues, so that the descriptor cannot be checked before the commit.
    write_node(1, 4, node_entry(8'd1, 16'h5000, 8'd3, 16'h5001, 10'd4));
    queued = group_of(1, 12);
    write_group(1, 12, {9'd0, 1'b1, 12'd2, 10'd4});
    program_slot(1, queued_slot, 64'd0, 64'd0);
    for (int phase = 0; phase < 2; phase++) begin
      write_window(1, 7, '0);
      for (int f = 0; f < fillers; f++) send_and_wait(fresh(filler[f], filler_slot[f]), serial[2]);
      wait_first_copy(serial[2], 200);
      send_and_wait(fresh(filler[0], filler_slot[0]), serial[2]);
      for (int i = 0; i < queue_ahead; i++) send(fresh(queued, queued_slot));
      send_idle(phase);
      send(case_descriptor(64'd1, case_handle));
      waited = 0;
      while (model.serial_of(case_handle) < 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      serial[0] = model.serial_of(case_handle);
      case_handle++;
      if (serial[0] < 0) begin
        fail($sformatf("MC4: descriptor not accepted behind %0d queued ones", queue_ahead));
        break;
      end
      wait_cycles(10);
      write_window(1, 7, {64'd1, 64'd0});
      busy = 1;
      for (int n = serial[0] - fillers - 1 - queue_ahead; n < serial[0] - 1 - queue_ahead; n++)
        if (model.records[n].sent >= 2048) busy = 0;
      if (!busy)
        fail("MC4: a context freed before the re-key was acknowledged, so the case was not exercised");
      model.check_again(serial[0]);
      send_and_wait(case_descriptor(64'd0, case_handle++), serial[1]);
      drain("MC4", 30000);
      expect_verdicts("MC4", serial[0], FRESH, serial[1], REPLAYED);
      expect_window("MC4", 64'd1, 64'd3);
    end
    check_counters("model cases");
  endtask
