// Engine reference model

class mre_ref_model;

  // Shadow tables and staging registers
  logic [255:0] template_table [4][256];
  bit template_known [4][256];
  logic [63:0] node_table [4][1024];
  bit node_known [4][1024];
  logic [127:0] window_table [4][256];
  bit window_known [4][256];
  logic [31:0] group_table [4][256];
  bit group_known [4][256];
  logic [31:0] staging [4][8];
  bit staging_known [4][8];
  logic [31:0] group_pending_entry [4][256];
  bit group_pending [4][256];
  logic [7:0] quota [4];

  // Counters as a written base plus the records accepted since
  int unsigned counter_base [4][5];
  int counter_from_serial [4][5];
  int unsigned ingress_base;
  int ingress_from_serial;
  int unsigned egress_base;
  int unsigned egress_since;

  // Descriptor records
  mre_ref_pkg::record_t records [$];
  bit open_set [int];
  int handle_map [logic [31:0]];
  int place_last [logic [36:0]];
  int visits [logic [52:0]];
  int group_epoch [4][256];
  int epoch_seen [logic [9:0]];
  bit keep_history;
  logic [255:0] history [$];
  int read_log_slice;
  int read_log [$];
  int first_serial_after_reset;
  int errors;
  int copies_checked;

  function new();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 256; i++) begin
        template_known[s][i] = 0;
        window_known[s][i] = 0;
        group_known[s][i] = 0;
        group_pending[s][i] = 0;
        group_epoch[s][i] = 0;
      end
      for (int i = 0; i < 1024; i++)
        node_known[s][i] = 0;
      for (int w = 0; w < 8; w++)
        staging_known[s][w] = 0;
      quota[s] = 8'd8;
    end
    errors = 0;
    copies_checked = 0;
    keep_history = 0;
    read_log_slice = -1;
    first_serial_after_reset = 0;
    clear_counters();
  endfunction

  function void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR: %s", text);
  endfunction

  function void clear_counters();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 5; k++) begin
        counter_base[s][k] = 0;
        counter_from_serial[s][k] = records.size();
      end
    ingress_base = 0;
    ingress_from_serial = records.size();
    egress_base = 0;
    egress_since = 0;
  endfunction

  // Register writes, applied when the write is acknowledged
  function void register_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] slice;
    logic [13:0] cfg;
    slice = address[15:14];
    cfg = address[13:0];
    if (cfg[13:12] == 2'b11) begin
      if (address == 16'h3004) begin
        ingress_base = data;
        ingress_from_serial = records.size();
      end
      if (address == 16'h3005) begin
        egress_base = data;
        egress_since = 0;
      end
      return;
    end
    if (cfg < 14'h0800) begin
      if (cfg[2:0] != 3'd7) begin
        staging[slice][cfg[2:0]] = data;
        staging_known[slice][cfg[2:0]] = 1;
      end else begin
        template_table[slice][cfg[10:3]] = {data, staging[slice][6], staging[slice][5], staging[slice][4],
                                            staging[slice][3], staging[slice][2], staging[slice][1], staging[slice][0]};
        template_known[slice][cfg[10:3]] = staging_known[slice][0] && staging_known[slice][1] && staging_known[slice][2]
                                           && staging_known[slice][3] && staging_known[slice][4]
                                           && staging_known[slice][5] && staging_known[slice][6];
      end
    end else if (cfg < 14'h1000) begin
      if (cfg[0] == 1'b0) begin
        staging[slice][0] = data;
        staging_known[slice][0] = 1;
      end else begin
        node_table[slice][cfg[10:1]] = {data, staging[slice][0]};
        node_known[slice][cfg[10:1]] = staging_known[slice][0];
      end
    end else if (cfg < 14'h1400) begin
      if (cfg[1:0] != 2'd3) begin
        staging[slice][cfg[1:0]] = data;
        staging_known[slice][cfg[1:0]] = 1;
      end else begin
        window_table[slice][cfg[9:2]] = {data, staging[slice][2], staging[slice][1], staging[slice][0]};
        window_known[slice][cfg[9:2]] = staging_known[slice][0] && staging_known[slice][1] && staging_known[slice][2];
      end
    end else if (cfg < 14'h1500) begin
      group_table[slice][cfg[7:0]] = data;
      group_known[slice][cfg[7:0]] = 1;
      group_pending[slice][cfg[7:0]] = 0;
      group_epoch[slice][cfg[7:0]]++;
    end else if (cfg == 14'h2002) begin
      quota[slice] = data[7:0];
    end else if (cfg >= 14'h2003 && cfg <= 14'h2007) begin
      counter_base[slice][cfg - 14'h2003] = data;
      counter_from_serial[slice][cfg - 14'h2003] = records.size();
    end
  endfunction

  // Expected read data; mask 0 where the model cannot tell
  function void expected_read(input logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    logic [1:0] slice;
    logic [13:0] cfg;
    slice = address[15:14];
    cfg = address[13:0];
    value = '0;
    mask = '1;
    if (cfg[13:12] == 2'b11) begin
      if (slice != 2'd0) return;
      case (address)
        16'h3004: value = ingress_count();
        16'h3005: value = egress_base + egress_since;
        16'h3000, 16'h3001, 16'h3002, 16'h3003: mask = '0;
        default: ;
      endcase
      return;
    end
    if (cfg < 14'h0800) begin
      value = template_table[slice][cfg[10:3]] >> (32 * cfg[2:0]);
      if (!template_known[slice][cfg[10:3]]) mask = '0;
    end else if (cfg < 14'h1000) begin
      value = node_table[slice][cfg[10:1]] >> (32 * cfg[0]);
      if (!node_known[slice][cfg[10:1]]) mask = '0;
    end else if (cfg < 14'h1400) begin
      value = window_table[slice][cfg[9:2]] >> (32 * cfg[1:0]);
      if (!window_known[slice][cfg[9:2]]) mask = '0;
    end else if (cfg < 14'h1500) begin
      value = group_table[slice][cfg[7:0]];
      if (!group_known[slice][cfg[7:0]]) mask = '0;
    end else if (cfg == 14'h2000 || cfg == 14'h2001) begin
      mask = '0;
    end else if (cfg == 14'h2002) begin
      value = {24'd0, quota[slice]};
      mask = 32'hFF;
    end else if (cfg >= 14'h2003 && cfg <= 14'h2007) begin
      value = slice_counter(slice, cfg - 14'h2003);
    end else if (cfg == 14'h2008) begin
      value = mre_pkg::ACTIVE_LISTS;
      mask = 32'h7;
    end
  endfunction

  // Counter value from the records; kind 0 accepted, 1 replayed, 2 stale, 3 disabled, 4 copies
  function int unsigned slice_counter(input int slice, input int kind);
    int unsigned total;
    int alternative;
    mre_ref_pkg::verdict_t verdict;
    total = counter_base[slice][kind];
    for (int n = counter_from_serial[slice][kind]; n < records.size(); n++) begin
      if (records[n].slice != slice || records[n].lost) continue;
      alternative = records[n].chosen < 0 ? 0 : records[n].chosen;
      verdict = records[n].verdict[alternative];
      case (kind)
        0: if (verdict == mre_ref_pkg::FRESH) total++;
        1: if (verdict == mre_ref_pkg::REPLAYED) total++;
        2: if (verdict == mre_ref_pkg::STALE) total++;
        3: if (verdict == mre_ref_pkg::DISABLED) total++;
        default: total += records[n].sent;
      endcase
    end
    return total;
  endfunction

  function int unsigned ingress_count();
    return ingress_base + (records.size() - ingress_from_serial);
  endfunction

  function int expected_copies(input int serial, input int alternative);
    if (records[serial].verdict[alternative] != mre_ref_pkg::FRESH) return 0;
    return records[serial].count[alternative];
  endfunction

  // Receiver of copy position k, walking from the given node
  function bit receiver_at(input int slice, input logic [9:0] node, input int position,
                           output logic [7:0] template_index, output logic [15:0] tag);
    logic [63:0] entry;
    if (!node_known[slice][node]) begin
      fail($sformatf("model: slice %0d node %0d used before it was written", slice, node));
      return 0;
    end
    entry = node_table[slice][node];
    if (position % 2 == 0) begin
      template_index = entry[7:0];
      tag = entry[23:8];
    end else begin
      template_index = entry[31:24];
      tag = entry[47:32];
    end
    return 1;
  endfunction

  function logic [255:0] copy_at(input int serial, input int alternative, input logic [9:0] node, input int position,
                                 output logic [7:0] template_index, output logic [15:0] tag);
    int slice;
    slice = records[serial].slice;
    template_index = 0;
    tag = 0;
    if (!receiver_at(slice, node, position, template_index, tag)) return '0;
    if (!template_known[slice][template_index]) begin
      fail($sformatf("model: slice %0d template %0d used before it was written", slice, template_index));
      return '0;
    end
    return mre_ref_pkg::build_copy(template_table[slice][template_index], records[serial].handle, records[serial].length,
                                   tag, position == records[serial].count[alternative] - 1);
  endfunction

  // Descriptor accepted at the ingress
  function int accept(input logic [255:0] descriptor, input longint cycle);
    mre_ref_pkg::record_t record;
    logic [31:0] entry;
    logic [127:0] window;
    int serial;
    serial = records.size();
    record.serial = serial;
    record.group = descriptor[9:0];
    record.slot = descriptor[17:10];
    record.sequence_number = descriptor[81:18];
    record.handle = descriptor[113:82];
    record.length = descriptor[129:114];
    record.slice = mre_ref_pkg::slice_of(record.group);
    record.index = record.group[9:2];
    record.accept_cycle = cycle;
    record.alternatives = 1;
    record.verdict[0] = mre_ref_pkg::UNKNOWN;
    record.verdict[1] = mre_ref_pkg::UNKNOWN;
    record.head[0] = 0;
    record.head[1] = 0;
    record.count[0] = 0;
    record.count[1] = 0;
    record.chosen = -1;
    record.sent = 0;
    record.node = 0;
    record.first_cycle = -1;
    record.lost = 0;
    record.closed = 0;
    if (handle_map.exists(record.handle))
      fail($sformatf("bench: handle %h reused", record.handle));
    handle_map[record.handle] = serial;

    // Group entry
    if (!group_known[record.slice][record.index]) begin
      fail($sformatf("model: group %0d accepted before its entry was written", record.group));
      entry = '0;
    end else begin
      entry = group_table[record.slice][record.index];
    end
    record.head[0] = entry[9:0];
    record.count[0] = entry[21:10];
    record.epoch[0] = group_epoch[record.slice][record.index];
    record.epoch[1] = group_epoch[record.slice][record.index] + 1;

    // Window check
    if (!entry[22]) begin
      record.verdict[0] = mre_ref_pkg::DISABLED;
    end else if (!window_known[record.slice][record.slot]) begin
      fail($sformatf("model: slice %0d slot %0d accepted with an unknown window", record.slice, record.slot));
    end else begin
      window = window_table[record.slice][record.slot];
      record.verdict[0] = mre_ref_pkg::window_check(window, record.sequence_number);
      window_table[record.slice][record.slot] = window;
    end

    // Second entry while a group write is in flight
    if (group_pending[record.slice][record.index] && record.verdict[0] == mre_ref_pkg::FRESH) begin
      record.alternatives = 2;
      record.verdict[1] = mre_ref_pkg::FRESH;
      record.head[1] = group_pending_entry[record.slice][record.index][9:0];
      record.count[1] = group_pending_entry[record.slice][record.index][21:10];
    end

    records.push_back(record);
    if (expected_copies(serial, 0) == 0 && record.alternatives == 1)
      records[serial].closed = 1;
    else
      open_set[serial] = 1;
    return serial;
  endfunction

  // Group entry write issued while traffic of the group may be in flight
  function void group_write_begin(input int slice, input int index, input logic [31:0] entry);
    group_pending[slice][index] = 1;
    group_pending_entry[slice][index] = entry;
    foreach (open_set[serial]) begin
      if (records[serial].slice != slice || records[serial].index != index) continue;
      if (records[serial].sent != 0 || records[serial].alternatives != 1) continue;
      if (records[serial].verdict[0] != mre_ref_pkg::FRESH) continue;
      records[serial].alternatives = 2;
      records[serial].verdict[1] = mre_ref_pkg::FRESH;
      records[serial].head[1] = entry[9:0];
      records[serial].count[1] = entry[21:10];
      records[serial].epoch[1] = group_epoch[slice][index] + 1;
    end
  endfunction

  // Window written while traffic of the slot was in flight: records accepted since the given cycle may
  // have been checked against the new entry instead
  function void window_write_overlap(input int slice, input int slot, input longint since_cycle);
    logic [127:0] window;
    mre_ref_pkg::verdict_t verdict;
    for (int n = records.size() - 1; n >= 0; n--) begin
      if (records[n].accept_cycle < since_cycle) break;
      if (records[n].slice != slice || records[n].slot != slot || records[n].lost) continue;
      if (records[n].sent != 0 || records[n].alternatives != 1) continue;
      if (records[n].verdict[0] == mre_ref_pkg::DISABLED) continue;
      window = window_table[slice][slot];
      verdict = mre_ref_pkg::window_check(window, records[n].sequence_number);
      records[n].alternatives = 2;
      records[n].verdict[1] = verdict;
      records[n].head[1] = records[n].head[0];
      records[n].count[1] = records[n].count[0];
      records[n].epoch[1] = records[n].epoch[0];
      records[n].closed = 0;
      open_set[n] = 1;
    end
  endfunction

  // Check a record again against the current window, for a descriptor known to be checked after a commit
  function void check_again(input int serial);
    logic [127:0] window;
    window = window_table[records[serial].slice][records[serial].slot];
    records[serial].verdict[0] = mre_ref_pkg::window_check(window, records[serial].sequence_number);
    window_table[records[serial].slice][records[serial].slot] = window;
  endfunction

  function int serial_of(input logic [31:0] handle);
    if (!handle_map.exists(handle)) return -1;
    return handle_map[handle];
  endfunction

  // Whether a copy is the next one its descriptor expects
  function bit is_next(input logic [255:0] copy);
    int serial;
    logic [7:0] template_index;
    logic [15:0] tag;
    serial = serial_of(copy[223:192]);
    if (serial < 0) return 0;
    if (records[serial].closed || records[serial].lost) return 0;
    if (records[serial].sent == 0) begin
      for (int a = 0; a < records[serial].alternatives; a++)
        if (expected_copies(serial, a) > 0 && copy_at(serial, a, records[serial].head[a], 0, template_index, tag) == copy)
          return 1;
      return 0;
    end
    if (records[serial].sent >= expected_copies(serial, records[serial].chosen)) return 0;
    return copy_at(serial, records[serial].chosen, records[serial].node, records[serial].sent, template_index, tag) == copy;
  endfunction

  // Copy transferred at an egress port
  function void copy_seen(input int port, input logic [255:0] copy, input longint cycle);
    int serial;
    int chosen;
    int position;
    logic [255:0] expected;
    logic [7:0] template_index;
    logic [15:0] tag;
    logic [36:0] key;
    logic [52:0] visit_key;
    int visit;
    int epoch;
    logic [63:0] entry;
    egress_since++;
    copies_checked++;
    serial = serial_of(copy[223:192]);
    if (serial < 0) begin
      fail($sformatf("eg%0d cycle %0d: copy with unknown handle %h", port, cycle, copy[223:192]));
      return;
    end
    if (records[serial].lost) begin
      fail($sformatf("eg%0d cycle %0d: copy of descriptor %0d, which a core reset discarded", port, cycle, serial));
      return;
    end
    if (records[serial].closed && records[serial].sent == 0) begin
      fail($sformatf("eg%0d cycle %0d: copy of descriptor %0d (group %0d slot %0d seq %0d), which was dropped as %s",
                     port, cycle, serial, records[serial].group, records[serial].slot, records[serial].sequence_number,
                     mre_ref_pkg::verdict_name(records[serial].verdict[records[serial].chosen < 0 ? 0 : records[serial].chosen])));
      return;
    end
    if (records[serial].closed) begin
      fail($sformatf("eg%0d cycle %0d: extra copy of descriptor %0d (group %0d, %0d sent)", port, cycle, serial,
                     records[serial].group, records[serial].sent));
      return;
    end
    position = records[serial].sent;

    // Pick the entry the first copy shows
    if (position == 0) begin
      chosen = -1;
      for (int a = 0; a < records[serial].alternatives; a++)
        if (chosen < 0 && expected_copies(serial, a) > 0
            && copy_at(serial, a, records[serial].head[a], 0, template_index, tag) == copy)
          chosen = a;
      if (chosen < 0) begin
        for (int a = 0; a < records[serial].alternatives; a++)
          if (chosen < 0 && expected_copies(serial, a) > 0) chosen = a;
      end
      if (chosen < 0) begin
        fail($sformatf("eg%0d cycle %0d: copy of descriptor %0d (group %0d seq %0d), which was dropped as %s",
                       port, cycle, serial, records[serial].group, records[serial].sequence_number,
                       mre_ref_pkg::verdict_name(records[serial].verdict[0])));
        records[serial].closed = 1;
        open_set.delete(serial);
        return;
      end
      records[serial].chosen = chosen;
      records[serial].node = records[serial].head[chosen];
      records[serial].first_cycle = cycle;
    end
    chosen = records[serial].chosen;

    // Compare bit for bit
    expected = copy_at(serial, chosen, records[serial].node, position, template_index, tag);
    if (copy !== expected)
      fail($sformatf("eg%0d cycle %0d: descriptor %0d group %0d copy %0d of %0d differs (seen/expected):%s",
                     port, cycle, serial, records[serial].group, position, expected_copies(serial, chosen),
                     mre_ref_pkg::copy_difference(copy, expected)));

    // Order at one place of the list, counting revisits of a looping walk separately
    visit_key = {serial[31:0], records[serial].node, position[0]};
    visit = visits.exists(visit_key) ? visits[visit_key] : 0;
    visits[visit_key] = visit + 1;
    key = {records[serial].group, records[serial].node, position[0], visit[15:0]};
    if (place_last.exists(key) && place_last[key] > serial)
      fail($sformatf("eg%0d cycle %0d: group %0d node %0d receiver %0d (visit %0d) got descriptor %0d after descriptor %0d",
                     port, cycle, records[serial].group, records[serial].node, position[0], visit, serial,
                     place_last[key]));
    place_last[key] = serial;

    // Copies of an old group entry before those of a newer one
    epoch = records[serial].epoch[chosen];
    if (epoch_seen.exists(records[serial].group) && epoch_seen[records[serial].group] > epoch)
      fail($sformatf("eg%0d cycle %0d: descriptor %0d of group %0d used an older group entry than a copy already sent",
                     port, cycle, serial, records[serial].group));
    if (!epoch_seen.exists(records[serial].group) || epoch_seen[records[serial].group] < epoch)
      epoch_seen[records[serial].group] = epoch;
    if (keep_history) history.push_back(copy);

    // Log the node reads of one slice, from the first copy of each node
    if (records[serial].slice == read_log_slice && position % 2 == 0) read_log.push_back(serial);

    // Advance the walk
    records[serial].sent++;
    if (position % 2 == 1) begin
      entry = node_table[records[serial].slice][records[serial].node];
      records[serial].node = entry[57:48];
    end
    if (records[serial].sent == expected_copies(serial, chosen)) begin
      records[serial].closed = 1;
      open_set.delete(serial);
    end
  endfunction

  function int open_count();
    return open_set.num();
  endfunction

  // Copies still owed, over every open record
  function int copies_owed();
    int total;
    total = 0;
    foreach (open_set[serial]) begin
      if (records[serial].chosen >= 0)
        total += expected_copies(serial, records[serial].chosen) - records[serial].sent;
      else if (records[serial].alternatives == 1)
        total += expected_copies(serial, 0);
      else if (expected_copies(serial, 0) > 0 && expected_copies(serial, 1) > 0)
        total += 1;
    end
    return total;
  endfunction

  // Whether a record of the slice from before the given serial still owes copies
  function bit owed_before(input int slice, input int serial_limit);
    foreach (open_set[serial])
      if (serial < serial_limit && records[serial].slice == slice && !records[serial].lost) return 1;
    return 0;
  endfunction

  function int copies_owed_by(input int slice);
    int total;
    total = 0;
    foreach (open_set[serial])
      if (records[serial].slice == slice)
        total += expected_copies(serial, records[serial].chosen < 0 ? 0 : records[serial].chosen) - records[serial].sent;
    return total;
  endfunction

  // Close every open record once the engine is idle
  function int settle(input longint cycle);
    int missing;
    int zero_alternative;
    missing = 0;
    foreach (open_set[serial]) begin
      if (records[serial].sent == 0) begin
        zero_alternative = -1;
        for (int a = 0; a < records[serial].alternatives; a++)
          if (zero_alternative < 0 && expected_copies(serial, a) == 0) zero_alternative = a;
        if (zero_alternative >= 0) begin
          records[serial].chosen = zero_alternative;
          records[serial].closed = 1;
          continue;
        end
      end
      missing++;
      if (missing <= 8)
        fail($sformatf("cycle %0d: descriptor %0d (group %0d slot %0d seq %0d) sent %0d of its copies", cycle, serial,
                       records[serial].group, records[serial].slot, records[serial].sequence_number,
                       records[serial].sent));
      records[serial].closed = 1;
    end
    open_set.delete();
    return missing;
  endfunction

  // Core reset: records in flight are lost and their windows are no longer known
  function void core_reset(input longint cycle);
    foreach (open_set[serial]) begin
      records[serial].lost = 1;
      records[serial].closed = 1;
      window_known[records[serial].slice][records[serial].slot] = 0;
    end
    open_set.delete();
    for (int n = records.size() - 1; n >= 0 && records[n].accept_cycle > cycle - 64; n--) begin
      records[n].lost = 1;
      window_known[records[n].slice][records[n].slot] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      quota[s] = 8'd8;
      for (int w = 0; w < 8; w++) staging_known[s][w] = 0;
    end
    clear_counters();
    first_serial_after_reset = records.size();
  endfunction

endclass
