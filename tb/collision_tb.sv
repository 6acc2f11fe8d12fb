// Collision testbench

`timescale 1ns / 1ps

module collision_tb;

  // Figures of the interface specification
  localparam int ACK_LIMIT = 40;
  localparam int ACTIVE_LISTS = 6;
  localparam int QUOTA_RESET = 8;
  localparam int SENSOR_DIVIDE = 16;
  localparam int CONVERSION_MIN = 5;
  localparam int CONVERSION_MAX = 7;

  // First copy of an unheld group beside one long list, the idle bound of 14 cycles plus two for the shared template
  // port and egress
  localparam int FIRST_COPY_BESIDE = 16;

  // A short list in a busy slice takes a context within 2 x ACTIVE_LISTS x QUOTA + 32 cycles (16 receivers or
  // fewer left), then waits one turn of each list ahead of it and the pipeline. The long list's turn is QUOTA nodes
  // and a short list's three.
  localparam int SHORT_LIST_LIMIT = 2 * ACTIVE_LISTS * QUOTA_RESET + 32 + 2 * QUOTA_RESET + 2 * 3 * 4 + 16;

  // Copies of one slice that the spine can hold with both ports stalled. The slice sends only with one of its four
  // output credits, which return as the spine loads copies into an egress port, and only one port may hold copies of
  // the slice, in its two registers.
  localparam int SPINE_COPIES = 4 + 2;

  // Table layout written by this bench
  localparam int TEMPLATES = 8;
  localparam int SPARE_TEMPLATE_BASE = 16;
  localparam int SPARE_TEMPLATES = 16;
  localparam int RING_NODES = 24;
  localparam int SHORT_LISTS = 6;
  localparam int SHORT_BASE = 2 * RING_NODES;
  localparam int SPARE_NODE_BASE = 200;
  localparam int LONG_LIST = 2000;

  // Roles of the groups of each slice
  localparam int ROLE_LONG = 0;
  localparam int ROLE_NEW = 1;
  localparam int ROLE_SAME = 2;
  localparam int ROLE_SECOND = 3;
  localparam int ROLE_UNUSED = 4;
  localparam int ROLE_SHORT = 5;
  localparam int ROLE_OTHER_LONG = 8;
  localparam int ROLES = 9;

  localparam int MAX_DESCRIPTORS = 1024;
  localparam int MAX_VERSIONS = 512;
  localparam int HANDLE_BASE = 32'h6c000000;
  localparam int REG_HANG = 4000;
  localparam int PRINT_LIMIT = 40;

  string test_name = "group_hold";
  real period_ns = 0.833;
  real drive_ns = 0.1666;
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545f491;
  int slice_wanted = -1;
  int index_bit = 3;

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
  bit monitor_on = 1'b0;
  bit ready_want [2] = '{1'b0, 1'b0};

  // Tables as written
  logic [255:0] template_value [4][256];
  bit template_written [4][256];
  logic [63:0] node_value [4][1024];
  int group_index [4][ROLES];
  logic [63:0] sequence_next [4][ROLES];

  // Group-entry writes and their cycles
  int version_total = 0;
  int version_slice [MAX_VERSIONS];
  int version_index [MAX_VERSIONS];
  logic [31:0] version_value [MAX_VERSIONS];
  int version_request [MAX_VERSIONS];
  int version_ack [MAX_VERSIONS];

  // Descriptor records
  int descriptor_total = 0;
  logic [255:0] descriptor_bits [MAX_DESCRIPTORS];
  int descriptor_slice [MAX_DESCRIPTORS];
  int offered [MAX_DESCRIPTORS];
  int accepted [MAX_DESCRIPTORS];
  int base_version [MAX_DESCRIPTORS];
  int seen_version [MAX_DESCRIPTORS];
  int expected_count [MAX_DESCRIPTORS];
  int received [MAX_DESCRIPTORS];
  int walk_node [MAX_DESCRIPTORS];
  int first_edge [MAX_DESCRIPTORS];
  int last_edge [MAX_DESCRIPTORS];
  int earlier [MAX_DESCRIPTORS];
  bit broken [MAX_DESCRIPTORS];
  int last_accepted [4][256];
  int pending [$];

  // Slices that transferred a copy at each edge
  bit [3:0] edge_slices [$];
  int copies_total = 0;

  // Register master state
  bit reg_busy = 1'b0;
  int reg_waited = 0;
  int reg_request_cycle = 0;
  int reg_ack_cycle = 0;
  realtime reg_request_time = 0.0;
  realtime reg_ack_time = 0.0;

  // Summary line
  string summary = "";

  function automatic void fail(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Draw from the run's own generator, so that every simulator sees the same stimulus
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // Draw a slice even when +slice names one, to keep the rest of the seed's stimulus unchanged
  function automatic int pick_slice();
    int slice;
    slice = pick(0, 3);
    return slice_wanted < 0 ? slice : slice_wanted;
  endfunction

  function automatic logic [255:0] draw_wide();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = draw();
    end
    return value;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    drive_ns = 0.2 * period_ns;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    if ($value$plusargs("seed=%d", phase_seed)) begin
    end
    #(0.1 + 0.37 * real'(phase_seed % 13));
    forever #2.5 reg_clk = !reg_clk;
  end

  // Count clk edges at the falling edge, so that every process reads one number at a rising edge
  always @(negedge clk) begin
    cycle++;
  end

  // Place of a group and its table index
  function automatic logic [9:0] group_of(input int slice, input int index);
    logic [7:0] i;
    logic [1:0] low;
    i = 8'(index);
    low = 2'(slice) ^ i[1:0] ^ i[3:2] ^ i[5:4] ^ i[7:6];
    return {i, low};
  endfunction

  function automatic logic [15:0] slice_address(input int slice, input logic [13:0] address);
    return {2'(slice), address};
  endfunction

  // Spread the bench's nodes over the four banks
  function automatic int node_at(input int n);
    return ((n % 4) << 8) | (n / 4);
  endfunction

  function automatic logic [15:0] tag_of(input int slice, input int node, input int receiver);
    return {3'b101, 2'(slice), 10'(node), 1'(receiver)};
  endfunction

  function automatic logic [31:0] entry(input int head, input int count, input bit enable);
    logic [31:0] value;
    value = draw();
    value[9:0] = 10'(head);
    value[21:10] = 12'(count);
    value[22] = enable;
    return value;
  endfunction

  // Expected copy of one receiver
  function automatic logic [255:0] expected_copy(input int slice, input int node, input int receiver,
                                                  input logic [255:0] descriptor, input bit last);
    logic [63:0] word;
    logic [255:0] template_word;
    logic [255:0] copy;
    word = node_value[slice][node];
    template_word = template_value[slice][receiver == 0 ? word[7:0] : word[31:24]];
    copy = '0;
    copy[191:0] = template_word[191:0];
    copy[159:144] = template_word[159:144] + descriptor[129:114];
    copy[223:192] = descriptor[113:82];
    copy[239:224] = receiver == 0 ? word[23:8] : word[47:32];
    copy[254:240] = template_word[206:192];
    copy[255] = last;
    return copy;
  endfunction

  // Ingress, egress and copy checks

  // Latest entry acknowledged before an edge
  function automatic int version_before(input int slice, input int index, input int edge_number);
    int found;
    found = -1;
    for (int v = 0; v < version_total; v++) begin
      if (version_slice[v] == slice && version_index[v] == index && version_ack[v] < edge_number) begin
        found = v;
      end
    end
    return found;
  endfunction

  function automatic void accept_head();
    int id;
    int slice;
    int index;
    id = pending.pop_front();
    slice = descriptor_slice[id];
    index = int'(descriptor_bits[id][9:2]);
    accepted[id] = cycle;
    earlier[id] = last_accepted[slice][index];
    last_accepted[slice][index] = id;
    base_version[id] = version_before(slice, index, cycle);
    if (base_version[id] < 0) begin
      fail($sformatf("descriptor %0d accepted for group %0d of slice %0d before any entry was written", id,
                     descriptor_bits[id][9:0], slice));
    end
  endfunction

  // A descriptor accepted before a write's reg_ack may walk the old or the new entry, so its first copy tells which.
  // Candidates are the entry current at its acceptance and those whose writes began before that copy left.
  function automatic void choose_version(input int id, input logic [255:0] copy);
    int slice;
    int index;
    logic [31:0] value;
    slice = descriptor_slice[id];
    index = int'(descriptor_bits[id][9:2]);
    for (int v = base_version[id]; v >= 0 && v < version_total; v++) begin
      if (version_slice[v] != slice || version_index[v] != index ||
          (v != base_version[id] && version_request[v] > cycle)) begin
        continue;
      end
      value = version_value[v];
      if (value[22] && value[21:10] != 0 &&
          copy == expected_copy(slice, int'(value[9:0]), 0, descriptor_bits[id], value[21:10] == 1)) begin
        seen_version[id] = v;
        expected_count[id] = int'(value[21:10]);
        walk_node[id] = int'(value[9:0]);
        return;
      end
    end
    broken[id] = 1'b1;
    fail($sformatf("descriptor %0d (group %0d, slice %0d): first copy with tag %h matches no entry of the group", id,
                   descriptor_bits[id][9:0], slice, copy[239:224]));
  endfunction

  // Check copy order within a group
  function automatic void check_group_order(input int id);
    int previous;
    int position;
    previous = earlier[id];
    position = received[id];
    if (previous < 0 || broken[previous]) begin
      return;
    end
    if (received[previous] == 0) begin
      fail($sformatf("descriptor %0d sent copy %0d before the earlier descriptor %0d of its group sent any", id,
                     position, previous));
    end else if (seen_version[previous] != seen_version[id]) begin
      if (position == 0 && received[previous] < expected_count[previous]) begin
        fail($sformatf("descriptor %0d saw a newer group entry and sent its first copy while descriptor %0d had %0d left",
                       id, previous, expected_count[previous] - received[previous]));
      end
    end else if (received[previous] <= position && received[previous] < expected_count[previous]) begin
      fail($sformatf("descriptor %0d sent copy %0d before the earlier descriptor %0d of its group did", id, position,
                     previous));
    end
  endfunction

  function automatic void take_copy(input int port, input logic [255:0] copy, inout bit [3:0] slices);
    int id;
    int slice;
    int position;
    bit last;
    logic [255:0] wanted;
    copies_total++;
    if ($isunknown(copy)) begin
      fail($sformatf("eg%0d: copy with unknown bits", port));
      return;
    end
    id = int'(copy[223:192]) - HANDLE_BASE;
    if (id < 0 || id >= descriptor_total || accepted[id] < 0) begin
      fail($sformatf("eg%0d: copy with handle %h, which no accepted descriptor carries", port, copy[223:192]));
      return;
    end
    slice = descriptor_slice[id];
    if (slices[slice]) begin
      fail($sformatf("slice %0d transferred on both ports at one edge", slice));
    end
    slices[slice] = 1'b1;
    if (broken[id]) begin
      received[id]++;
      return;
    end
    if (received[id] == 0) begin
      choose_version(id, copy);
      if (broken[id]) begin
        received[id]++;
        return;
      end
      first_edge[id] = cycle;
    end
    position = received[id];
    if (position >= expected_count[id]) begin
      fail($sformatf("descriptor %0d: copy %0d, but its group entry has %0d receivers", id, position + 1,
                     expected_count[id]));
      received[id]++;
      return;
    end
    check_group_order(id);
    last = position + 1 == expected_count[id];
    wanted = expected_copy(slice, walk_node[id], position % 2, descriptor_bits[id], last);
    if (copy !== wanted) begin
      string header;
      header = "";
      if (copy[191:0] !== wanted[191:0]) begin
        header = ", and the header differs";
      end
      fail($sformatf("descriptor %0d copy %0d on eg%0d: tag %h hop %h last %b, expected tag %h hop %h last %b%s", id,
                     position, port, copy[239:224], copy[254:240], copy[255], wanted[239:224], wanted[254:240],
                     wanted[255], header));
    end
    if (position % 2 == 1) begin
      walk_node[id] = int'(node_value[slice][walk_node[id]][57:48]);
    end
    received[id]++;
    last_edge[id] = cycle;
  endfunction

  // Sample the ports, then drive the next values
  always @(posedge clk) begin
    bit [3:0] slices;
    slices = 4'd0;
    if (monitor_on) begin
      if (eg0_valid === 1'b1 && eg0_ready) begin
        take_copy(0, eg0_desc, slices);
      end
      if (eg1_valid === 1'b1 && eg1_ready) begin
        take_copy(1, eg1_desc, slices);
      end
      if ($isunknown({eg0_valid, eg1_valid, in_ready})) begin
        fail("eg0_valid, eg1_valid or in_ready unknown after reset");
      end
      if (in_valid && in_ready === 1'b1) begin
        accept_head();
      end
    end
    edge_slices.push_back(slices);
    #(drive_ns);
    in_valid = pending.size() > 0;
    if (pending.size() > 0) begin
      in_desc = descriptor_bits[pending[0]];
      if (offered[pending[0]] < 0) begin
        offered[pending[0]] = cycle + 1;
      end
    end else begin
      in_desc = draw_wide();
    end
    eg0_ready = ready_want[0];
    eg1_ready = ready_want[1];
  end

  // Queue a fresh descriptor
  function automatic int send(input int slice, input int role);
    int id;
    logic [255:0] bits;
    id = descriptor_total;
    descriptor_total++;
    bits = draw_wide();
    bits[9:0] = group_of(slice, group_index[slice][role]);
    bits[17:10] = 8'(group_index[slice][role]);
    bits[81:18] = sequence_next[slice][role];
    bits[113:82] = 32'(HANDLE_BASE + id);
    sequence_next[slice][role] = sequence_next[slice][role] + 64'(pick(1, 3));
    descriptor_bits[id] = bits;
    descriptor_slice[id] = slice;
    pending.push_back(id);
    return id;
  endfunction

  task automatic set_ready(input bit ready0, input bit ready1);
    ready_want[0] = ready0;
    ready_want[1] = ready1;
    @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Make both ports ready at one edge
  task automatic egress_pulse();
    @(posedge clk);
    ready_want[0] = 1'b1;
    ready_want[1] = 1'b1;
    @(posedge clk);
    ready_want[0] = 1'b0;
    ready_want[1] = 1'b0;
  endtask

  task automatic wait_accepted(input int id, input int limit);
    int waited;
    waited = 0;
    while (accepted[id] < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (accepted[id] < 0) begin
      fail($sformatf("descriptor %0d not accepted within %0d cycles", id, limit));
    end
  endtask

  task automatic wait_first_copy(input int id, input int limit);
    int waited;
    waited = 0;
    while (received[id] == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic bit complete(input int id);
    return accepted[id] >= 0 && (broken[id] || (received[id] > 0 && received[id] >= expected_count[id]));
  endfunction

  // Wait for every copy, then check the counts
  task automatic drain(input string step, input int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = pending.size() == 0;
      for (int id = 0; id < descriptor_total && done; id++) begin
        done = complete(id);
      end
    end
    wait_cycles(30);
    for (int id = 0; id < descriptor_total; id++) begin
      if (accepted[id] < 0) begin
        fail($sformatf("%s: descriptor %0d never accepted", step, id));
      end else if (!broken[id] && received[id] == 0) begin
        fail($sformatf("%s: descriptor %0d (group %0d, slice %0d) sent no copy", step, id, descriptor_bits[id][9:0],
                       descriptor_slice[id]));
      end else if (!broken[id] && received[id] != expected_count[id]) begin
        fail($sformatf("%s: descriptor %0d sent %0d copies, expected %0d", step, id, received[id], expected_count[id]));
      end
    end
  endtask

  // Register master

  task automatic reg_begin(input bit write, input logic [15:0] address, input logic [31:0] data);
    while (reg_busy) begin
      @(posedge reg_clk);
    end
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : draw();
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    reg_request_time = $realtime;
    reg_waited = 0;
  endtask

  // Wait for reg_ack
  task automatic reg_await(input int limit, output logic [31:0] data);
    bit late;
    string direction;
    late = 1'b0;
    direction = "read";
    if (reg_write) begin
      direction = "write";
    end
    while (reg_ack !== 1'b1 && reg_waited < REG_HANG) begin
      @(posedge reg_clk);
      reg_waited++;
      if (reg_ack !== 1'b1 && reg_waited == limit && !late) begin
        late = 1'b1;
        fail($sformatf("register %s of %h: no reg_ack within %0d reg_clk cycles", direction, reg_addr, limit));
      end
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %h never acknowledged", reg_addr));
      finish_run();
    end
    data = reg_rdata;
    reg_ack_cycle = cycle;
    reg_ack_time = $realtime;
    if ($isunknown(data)) begin
      fail($sformatf("register access to %h: reg_rdata unknown with reg_ack", reg_addr));
    end
    if (reg_write && data !== 32'd0) begin
      fail($sformatf("register write of %h: reg_rdata %h with reg_ack, expected 0", reg_addr, data));
    end
  endtask

  task automatic reg_end();
    int waited;
    #1;
    reg_req = 1'b0;
    reg_write = 1'(draw());
    reg_addr = 16'(draw());
    reg_wdata = draw();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_HANG) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", waited));
      finish_run();
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    reg_begin(write, address, data);
    reg_await(ACK_LIMIT, rdata);
    reg_end();
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_read_check(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  // Table writes through the register port

  task automatic slice_write(input int slice, input logic [13:0] address, input logic [31:0] data);
    reg_write_word(slice_address(slice, address), data);
  endtask

  task automatic write_template(input int slice, input int index, input logic [255:0] value);
    for (int w = 0; w < 8; w++) begin
      slice_write(slice, 14'(8 * index + w), value[32 * w +: 32]);
    end
    template_value[slice][index] = value;
    template_written[slice][index] = 1'b1;
  endtask

  task automatic write_node(input int slice, input int node, input logic [63:0] value);
    slice_write(slice, 14'h0800 + 14'(2 * node), value[31:0]);
    slice_write(slice, 14'h0801 + 14'(2 * node), value[63:32]);
    node_value[slice][node] = value;
  endtask

  task automatic write_window(input int slice, input int slot, input logic [127:0] value);
    for (int w = 0; w < 4; w++) begin
      slice_write(slice, 14'h1000 + 14'(4 * slot + w), value[32 * w +: 32]);
    end
  endtask

  // Record a group-entry write from its request on
  task automatic group_begin(input int slice, input int role, input logic [31:0] value, output int version);
    int index;
    index = group_index[slice][role];
    reg_begin(1'b1, slice_address(slice, 14'h1400 + 14'(index)), value);
    version = version_total;
    version_total++;
    version_slice[version] = slice;
    version_index[version] = index;
    version_value[version] = value;
    version_request[version] = reg_request_cycle;
    version_ack[version] = 32'h7fffffff;
  endtask

  task automatic group_await(input int version);
    logic [31:0] unused;
    reg_await(ACK_LIMIT, unused);
    version_ack[version] = reg_ack_cycle;
  endtask

  task automatic write_group(input int slice, input int role, input logic [31:0] value);
    int version;
    group_begin(slice, role, value, version);
    group_await(version);
    reg_end();
  endtask

  function automatic logic [63:0] make_node(input int slice, input int node, input int next);
    logic [63:0] value;
    value = {draw(), draw()};
    value[7:0] = 8'(pick(0, TEMPLATES - 1));
    value[23:8] = tag_of(slice, node, 0);
    value[31:24] = 8'(pick(0, TEMPLATES - 1));
    value[47:32] = tag_of(slice, node, 1);
    value[57:48] = 10'(next);
    return value;
  endfunction

  function automatic int ring_head(input int ring);
    return node_at(ring * RING_NODES);
  endfunction

  function automatic int short_head(input int list);
    return node_at(SHORT_BASE + 3 * list);
  endfunction

  // Program a slice
  task automatic program_slice(input int slice);
    int used [ROLES];
    $display("programming slice %0d: %0d templates, two rings of %0d nodes, %0d lists of 3 nodes, %0d groups", slice,
             TEMPLATES, RING_NODES, SHORT_LISTS, ROLES);
    for (int t = 0; t < TEMPLATES; t++) begin
      write_template(slice, t, draw_wide());
    end
    for (int ring = 0; ring < 2; ring++) begin
      for (int k = 0; k < RING_NODES; k++) begin
        write_node(slice, node_at(ring * RING_NODES + k),
                   make_node(slice, node_at(ring * RING_NODES + k), node_at(ring * RING_NODES + (k + 1) % RING_NODES)));
      end
    end
    for (int list = 0; list < SHORT_LISTS; list++) begin
      for (int k = 0; k < 3; k++) begin
        write_node(slice, node_at(SHORT_BASE + 3 * list + k),
                   make_node(slice, node_at(SHORT_BASE + 3 * list + k),
                             k < 2 ? node_at(SHORT_BASE + 3 * list + k + 1) : pick(0, 1023)));
      end
    end

    // Draw distinct table indices
    for (int role = 0; role < ROLES; role++) begin
      bit clash;
      do begin
        used[role] = pick(0, 255);
        clash = 1'b0;
        for (int other = 0; other < role; other++) begin
          clash |= used[other] == used[role];
        end
      end while (clash);
      group_index[slice][role] = used[role];
      sequence_next[slice][role] = 64'(pick(1, 1000));
      write_window(slice, used[role], 128'd0);
    end
    write_group(slice, ROLE_LONG, entry(ring_head(0), LONG_LIST, 1'b1));
    write_group(slice, ROLE_NEW, entry(pick(0, 1023), pick(0, 2048), 1'b0));
    write_group(slice, ROLE_SAME, entry(short_head(1), 6, 1'b1));
    write_group(slice, ROLE_SECOND, entry(pick(0, 1023), pick(0, 2048), 1'b0));
    write_group(slice, ROLE_UNUSED, entry(pick(0, 1023), pick(0, 2048), 1'b0));
    for (int k = 0; k < 3; k++) begin
      write_group(slice, ROLE_SHORT + k, entry(short_head(2 + k), pick(2, 6), 1'b1));
    end
    write_group(slice, ROLE_OTHER_LONG, entry(ring_head(1), LONG_LIST, 1'b1));
  endtask

  function automatic int slice_copies_left(input int id);
    return expected_count[id] - received[id];
  endfunction

  // Reset the engine
  task automatic start_engine();
    int waited;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(60);
    #(drive_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    waited = 0;
    while (in_ready !== 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      fail("in_ready low 100 cycles after reset");
    end
    monitor_on = 1'b1;
    wait_cycles(48);
  endtask

  // group_hold

  // Commit an unused group's entry beside a long list
  task automatic hold_round(input string name, input int slice, input int role, input logic [31:0] value,
                            inout int first_max, inout int wait_max, inout int short_max);
    int long_id;
    int group_id;
    int ids [$];
    int version;
    int lead;
    int first;
    int offer_wait;
    int latency;
    $display("group_hold %s: slice %0d, long group %0d, entry of group %0d committed beside it", name, slice,
             group_of(slice, group_index[slice][ROLE_LONG]), group_of(slice, group_index[slice][role]));
    long_id = send(slice, ROLE_LONG);
    wait_accepted(long_id, 100);
    lead = pick(100, 300);
    wait_cycles(lead);
    group_begin(slice, role, value, version);
    group_await(version);
    fork
      reg_end();
    join_none
    wait_cycles(pick(0, 17));
    group_id = send(slice, role);
    wait_accepted(group_id, 100);

    // Queue the others once the group's first copy has left, or 20 cycles after its acceptance. Copies of other
    // slices would otherwise share the egress ports with it, and that sharing has no first-copy bound.
    wait_first_copy(group_id, 20);
    for (int k = 0; k < 40; k++) begin
      ids.push_back(send(k % 4, ROLE_SHORT + (k / 4) % 3));
    end
    wait_first_copy(group_id, 3000);
    first = received[group_id] > 0 ? first_edge[group_id] - accepted[group_id] : -1;
    $display("  write %0d cycles after the long list's acceptance, reg_ack after %0d reg_clk cycles", lead, reg_waited);
    $display("  group descriptor accepted %0d cycles after reg_ack, first copy %0d cycles after acceptance (limit %0d)",
             accepted[group_id] - version_ack[version], first, FIRST_COPY_BESIDE);
    if (accepted[group_id] - version_ack[version] > 20) begin
      fail($sformatf("%s: descriptor accepted %0d cycles after reg_ack, more than 20", name,
                     accepted[group_id] - version_ack[version]));
    end
    if (first < 0) begin
      fail($sformatf("%s: no copy of the group's descriptor within 3000 cycles of its acceptance", name));
    end else if (first > FIRST_COPY_BESIDE) begin
      fail($sformatf("%s: first copy %0d cycles after acceptance, limit %0d", name, first, FIRST_COPY_BESIDE));
    end
    first_max = first > first_max ? first : first_max;
    if (first >= 0 && first <= FIRST_COPY_BESIDE && received[long_id] >= expected_count[long_id]) begin
      fail($sformatf("%s: the long list had ended at the group's first copy, so the case was not made", name));
    end else if (first >= 0 && first <= FIRST_COPY_BESIDE) begin
      $display("  long list had %0d of %0d copies left at that copy", slice_copies_left(long_id),
               expected_count[long_id]);
    end

    // Check the descriptors behind it
    drain(name, 8000);
    offer_wait = 0;
    latency = 0;
    foreach (ids[k]) begin
      int id;
      id = ids[k];
      offer_wait = accepted[id] - offered[id] > offer_wait ? accepted[id] - offered[id] : offer_wait;
      if (received[id] > 0) begin
        latency = first_edge[id] - accepted[id] > latency ? first_edge[id] - accepted[id] : latency;
      end
    end
    $display("  40 descriptors over four slices: longest wait at the ingress %0d cycles, to a first copy %0d (limit %0d)",
             offer_wait, latency, SHORT_LIST_LIMIT);
    if (offer_wait > SHORT_LIST_LIMIT || latency > SHORT_LIST_LIMIT) begin
      fail($sformatf("%s: the 40 descriptors waited up to %0d cycles at the ingress and %0d for a first copy, limit %0d",
                     name, offer_wait, latency, SHORT_LIST_LIMIT));
    end
    wait_max = offer_wait > wait_max ? offer_wait : wait_max;
    short_max = latency > short_max ? latency : short_max;
  endtask

  // Write two unused groups beside a long list
  task automatic second_write_round(input int slice, inout int first_max, output int first_ack, output int second_ack);
    int long_id;
    int group_id;
    int version;
    int second_ack_cycle;
    int first;
    $display("group_hold second write: slice %0d, two group-entry writes of unused groups beside the long list", slice);
    long_id = send(slice, ROLE_LONG);
    wait_accepted(long_id, 100);
    wait_cycles(pick(100, 300));
    write_group(slice, ROLE_SECOND, entry(short_head(5), 6, 1'b1));
    first_ack = reg_waited;
    group_begin(slice, ROLE_UNUSED, entry(short_head(0), pick(1, 6), 1'b1), version);
    group_await(version);
    second_ack = reg_waited;
    second_ack_cycle = reg_ack_cycle;
    reg_end();
    $display("  first write acknowledged after %0d reg_clk cycles, second after %0d (limit %0d)", first_ack, second_ack,
             ACK_LIMIT);
    if (second_ack > ACK_LIMIT) begin
      fail($sformatf("second group-entry write acknowledged after %0d reg_clk cycles, limit %0d", second_ack,
                     ACK_LIMIT));
    end
    group_id = send(slice, ROLE_SECOND);
    wait_accepted(group_id, 100);
    wait_first_copy(group_id, 3000);
    first = received[group_id] > 0 ? first_edge[group_id] - accepted[group_id] : 9999;
    $display("  descriptor of the first group: first copy %0d cycles after acceptance (limit %0d)", first,
             FIRST_COPY_BESIDE);
    if (first > FIRST_COPY_BESIDE) begin
      fail($sformatf("second write round: first copy %0d cycles after acceptance, limit %0d", first,
                     FIRST_COPY_BESIDE));
    end
    first_max = first > first_max ? first : first_max;
    drain("second write", 8000);
    if (second_ack <= ACK_LIMIT && last_edge[long_id] <= second_ack_cycle) begin
      fail("second write: the long list ended before the second write was acknowledged, so the case was not made");
    end
  endtask

  // Rewrite the long list's own entry
  task automatic own_group_round(input int slice, output int gap);
    int old_id;
    int new_id;
    logic [31:0] status;
    $display("group_hold own group: slice %0d, the long list's own entry rewritten while it runs", slice);
    old_id = send(slice, ROLE_LONG);
    wait_accepted(old_id, 100);
    wait_cycles(pick(100, 300));
    write_group(slice, ROLE_LONG, entry(ring_head(1), pick(200, 400), 1'b1));

    reg_read(slice_address(slice, 14'h2000), status);
    $display("  STATUS %h after the write, %0d copies of the old list left", status, slice_copies_left(old_id));
    if (status[2] !== 1'b1) begin
      fail($sformatf("own group: STATUS bit 2 reads %b after the write, while the old list runs", status[2]));
    end
    new_id = send(slice, ROLE_LONG);
    wait_accepted(new_id, 100);
    wait_cycles(50);
    reg_read(slice_address(slice, 14'h2000), status);
    $display("  STATUS %h with the new descriptor waiting, %0d copies of the old list left", status,
             slice_copies_left(old_id));
    if (status[2] !== 1'b1) begin
      fail($sformatf("own group: STATUS bit 2 reads %b while the new descriptor waits for the old list", status[2]));
    end
    if (received[old_id] >= expected_count[old_id]) begin
      fail("own group: the old list ended before STATUS was read, so the case was not made");
    end
    wait_first_copy(new_id, 6000);
    gap = received[new_id] > 0 ? first_edge[new_id] - last_edge[old_id] : -1;
    $display("  new descriptor: first copy %0d cycles after the old list's last copy", gap);
    if (gap <= 0) begin
      fail($sformatf("own group: the new descriptor's first copy left %0d cycles after the old list's last", gap));
    end
    reg_read(slice_address(slice, 14'h2000), status);
    $display("  STATUS %h after the old list ended", status);
    if (status[2] !== 1'b0) begin
      fail("own group: STATUS bit 2 still reads 1 after the old list ended");
    end
    drain("own group", 8000);
  endtask

  task automatic test_group_hold();
    int slice;
    int first_max;
    int wait_max;
    int short_max;
    int first_ack;
    int second_ack;
    int gap;
    logic [31:0] value;
    first_max = 0;
    wait_max = 0;
    short_max = 0;
    slice = pick_slice();
    for (int s = 0; s < 4; s++) begin
      program_slice(s);
    end
    set_ready(1'b1, 1'b1);
    reg_read_check("QUOTA after reset", slice_address(slice, 14'h2002), 32'(QUOTA_RESET));

    hold_round("new list", slice, ROLE_NEW, entry(short_head(0), 6, 1'b1), first_max, wait_max, short_max);
    value = version_value[version_before(slice, group_index[slice][ROLE_SAME], cycle)];
    hold_round("unchanged value", slice, ROLE_SAME, value, first_max, wait_max, short_max);
    second_write_round(slice, first_max, first_ack, second_ack);
    own_group_round(slice, gap);
    summary = {$sformatf("group_hold: slice %0d, unheld first copy at most %0d cycles (limit %0d), ", slice,
                         first_max, FIRST_COPY_BESIDE),
               $sformatf("short lists at most %0d cycles to a first copy and %0d at the ingress, ", short_max,
                         wait_max),
               $sformatf("second write %0d reg_clk cycles, own group first copy %0d cycles after the old list",
                         second_ack, gap)};
  endtask

  // reset_group_write

  task automatic reset_trial(input int trial, inout int read_max);
    int slice;
    int other;
    int count;
    bit stalled;
    int ids [3];
    int last_id;
    int read_waited;
    bit opened;
    logic [31:0] old_value;
    logic [31:0] first_value;
    logic [31:0] cut_value;
    logic [31:0] data;
    string egress;
    string note;
    slice = pick_slice();
    other = (slice + pick(1, 3)) % 4;
    stalled = trial % 2 == 1;
    count = stalled ? pick(100, 300) : pick(1800, 2000);
    old_value = entry(ring_head(0), count, 1'b1);
    first_value = entry(short_head(0), pick(2, 6), 1'b1);
    cut_value = entry(short_head(5), pick(2, 6), 1'b1);
    egress = "ready";
    if (stalled) begin
      egress = "stalled";
    end
    $display("reset_group_write trial %0d: slice %0d, group %0d, three lists of %0d receivers, egress %s", trial, slice,
             group_of(slice, group_index[slice][ROLE_NEW]), count, egress);

    // Start three lists of the group
    write_group(slice, ROLE_NEW, old_value);
    set_ready(!stalled, !stalled);
    for (int k = 0; k < 3; k++) begin
      ids[k] = send(slice, ROLE_NEW);
    end
    wait_accepted(ids[2], 100);
    wait_cycles(pick(20, 60));

    // Commit a new entry
    write_group(slice, ROLE_NEW, first_value);
    $display("  first write acknowledged after %0d reg_clk cycles", reg_waited);
    reg_read(slice_address(slice, 14'h2000), data);
    $display("  STATUS %h", data);
    if (data[2] !== 1'b1) begin
      fail($sformatf("trial %0d: STATUS bit 2 reads %b after a group write while older lists of the group run", trial,
                     data[2]));
    end
    repeat (pick(0, 5)) @(posedge reg_clk);

    // Cut a second write with a register-port reset
    reg_begin(1'b1, slice_address(slice, 14'h1400 + 14'(group_index[slice][ROLE_NEW])), cut_value);
    repeat (20) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        fail($sformatf("trial %0d: second group write acknowledged while the hold stood", trial));
      end
    end
    #1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (8) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("trial %0d: reg_ack %b while reg_rst_n is low", trial, reg_ack));
      end
    end
    #1;
    reg_rst_n = 1'b1;

    // Read another slice's CONFIG right after the reset
    #0.5;
    reg_write = 1'b0;
    reg_addr = slice_address(other, 14'h2008);
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    read_waited = 0;
    opened = 1'b0;
    while (reg_ack !== 1'b1 && read_waited < REG_HANG) begin
      @(posedge reg_clk);
      read_waited++;
      if (reg_ack !== 1'b1 && read_waited == ACK_LIMIT) begin
        fail($sformatf("trial %0d: read of CONFIG of slice %0d after the reset not acknowledged in %0d reg_clk cycles",
                       trial, other, ACK_LIMIT));
        if (stalled) begin
          ready_want[0] = 1'b1;
          ready_want[1] = 1'b1;
          opened = 1'b1;
        end
      end
    end
    reg_waited = read_waited;
    data = reg_rdata;
    note = "";
    if (opened) begin
      note = " (egress opened to let the lists end)";
    end
    $display("  CONFIG of slice %0d read in the first reg_clk cycle after the reset: reg_ack after %0d cycles, data %h%s",
             other, read_waited, data, note);
    if (reg_ack !== 1'b1) begin
      fail("register port hangs after the reset");
      finish_run();
    end
    if (data[2:0] !== 3'(ACTIVE_LISTS)) begin
      fail($sformatf("trial %0d: CONFIG of slice %0d read %h, expected ACTIVE_LISTS %0d in bits 2:0", trial, other,
                     data, ACTIVE_LISTS));
    end
    read_max = read_waited > read_max ? read_waited : read_max;
    reg_end();

    // Read the entry back
    set_ready(1'b1, 1'b1);
    drain($sformatf("trial %0d", trial), 12000);
    reg_read(slice_address(slice, 14'h2000), data);
    if (data[2] !== 1'b0) begin
      fail($sformatf("trial %0d: STATUS bit 2 still 1 after the old lists ended", trial));
    end
    reg_read(slice_address(slice, 14'h1400 + 14'(group_index[slice][ROLE_NEW])), data);
    $display("  lists walked entry versions %0d, %0d and %0d, and the entry reads %h (first write %h, cut write %h)",
             seen_version[ids[0]], seen_version[ids[1]], seen_version[ids[2]], data, first_value, cut_value);
    if (data === cut_value && data !== first_value) begin
      fail($sformatf("trial %0d: the group entry holds the cut write's value %h", trial, data));
    end else if (data !== first_value) begin
      fail($sformatf("trial %0d: the group entry reads %h, expected the first write's %h", trial, data, first_value));
    end

    // Walk the entry once more
    last_id = send(slice, ROLE_NEW);
    drain($sformatf("trial %0d new entry", trial), 3000);
    if (received[last_id] > 0 && !broken[last_id]) begin
      $display("  descriptor after the reset walked entry %0d, %0d copies", seen_version[last_id], received[last_id]);
    end
  endtask

  task automatic test_reset_group_write();
    int read_max;
    read_max = 0;
    for (int s = 0; s < 4; s++) begin
      program_slice(s);
    end
    for (int trial = 0; trial < 4; trial++) begin
      reset_trial(trial, read_max);
    end
    summary = $sformatf("reset_group_write: 4 trials, reads after the reset acknowledged within %0d reg_clk cycles (limit %0d)",
                        read_max, ACK_LIMIT);
  endtask

  // sensor_status

  // Note each conversion's start
  realtime sensor_start_time = 0.0;
  int sensor_starts = 0;

  initial begin
    forever begin
      @(tsensor_stim_pkg::conversions);
      sensor_start_time = $realtime;
      sensor_starts++;
    end
  end

  // Read and judge SENSOR_STATUS
  task automatic sensor_read(input int conversion, input logic [11:0] reading, inout int state, inout int reads,
                             inout int double_zero, output logic [1:0] flags);
    logic [31:0] data;
    reg_read(16'h3002, data);
    reads++;
    flags = data[13:12];
    if (data[15:14] !== 2'b00) begin
      fail($sformatf("conversion %0d: SENSOR_STATUS %h shows an alarm that the sensor never raised", conversion, data));
    end
    case (flags)
      2'b10: begin
        if (state == 2) begin
          fail($sformatf("conversion %0d: SENSOR_STATUS %h shows converting after the reading was valid", conversion,
                         data));
        end
      end
      2'b01: begin
        state = 2;
        if (data[11:0] !== reading) begin
          fail($sformatf("conversion %0d: reading %h, the sensor gave %h", conversion, data[11:0], reading));
        end
      end
      2'b00: begin
        double_zero++;
        fail($sformatf("conversion %0d: SENSOR_STATUS %h reads bits 13:12 as 00, read requested %.1f ns after the sensor's start",
                       conversion, data, reg_request_time - sensor_start_time));
      end
      default: begin
        fail($sformatf("conversion %0d: SENSOR_STATUS %h reads converting and valid together", conversion, data));
      end
    endcase
  endtask

  task automatic test_sensor_status(input int conversions);
    localparam int LEARNING = 6;
    real sensor_ns;
    realtime request_time;
    realtime written_time;
    realtime end_time;
    realtime aim;
    realtime issued;
    logic [31:0] data;
    logic [31:0] control;
    logic [1:0] flags;
    logic [1:0] next_flags;
    logic [11:0] reading;
    int state;
    int reads;
    int double_zero;
    int control_checks;
    int started;
    int aimed;
    realtime turn_last_busy;
    realtime turn_first_valid;
    sensor_ns = SENSOR_DIVIDE * period_ns;
    aimed = 0;
    turn_last_busy = -1.0;
    turn_first_valid = 1.0e9;
    reads = 0;
    double_zero = 0;
    control_checks = 0;

    // Check the status after reset
    reg_read(16'h3002, data);
    $display("sensor_status: SENSOR_STATUS %h after reset", data);
    if (data[13:12] !== 2'b00) begin
      fail($sformatf("SENSOR_STATUS %h after reset, expected no conversion and no valid reading", data));
    end
    reg_read(16'h3001, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("SENSOR_CONTROL %h after reset, bit 0 set with no conversion", data));
    end

    for (int conversion = 0; conversion < conversions; conversion++) begin
      reading = 12'(draw());
      tsensor_stim_pkg::reading = reading;
      started = sensor_starts;
      state = 1;

      // Request a conversion
      reg_begin(1'b1, 16'h3001, 32'd1);
      request_time = reg_request_time;
      reg_await(ACK_LIMIT, data);
      written_time = reg_ack_time;
      reg_end();

      // Read SENSOR_CONTROL while converting
      if (conversion % 4 == 0) begin
        sensor_read(conversion, reading, state, reads, double_zero, flags);
        reg_read(16'h3001, control);
        sensor_read(conversion, reading, state, reads, double_zero, next_flags);
        if (flags == next_flags && (flags == 2'b10 || flags == 2'b01)) begin
          control_checks++;
          if (control[0] !== flags[1]) begin
            fail($sformatf("conversion %0d: SENSOR_CONTROL bit 0 reads %b between two SENSOR_STATUS reads of %b",
                           conversion, control[0], flags));
          end
        end
      end

      // Aim the reads at the turn from 10 to 01. The first conversions spread their reads over 35 ns around the
      // expected end and find the request time of the turn, counted from the sensor's start. Later conversions put
      // their first read in the reg_clk cycle around it, where a gap between the two bits would show.
      while (sensor_starts == started && $realtime - written_time < 4.0 * sensor_ns) begin
        @(posedge reg_clk);
      end
      if (sensor_starts != started + 1) begin
        fail($sformatf("conversion %0d: %0d conversions started for one request", conversion, sensor_starts - started));
      end
      end_time = sensor_start_time + 4.5 * sensor_ns;
      if (conversion < LEARNING || turn_last_busy < 0.0 || turn_first_valid > 1.0e6) begin
        aim = end_time + 5.0 * pick(-5, 1) - 6.0;
      end else begin
        aim = sensor_start_time + 0.5 * (turn_last_busy + turn_first_valid) - 2.5 - 6.0;
      end
      while ($realtime < aim) begin
        @(posedge reg_clk);
      end
      for (int k = 0; k < 12 && !(state == 2 && k >= 3); k++) begin
        if (k > 0) begin
          repeat (pick(0, 1)) @(posedge reg_clk);
        end
        sensor_read(conversion, reading, state, reads, double_zero, flags);
        issued = reg_request_time;
        if (flags == 2'b10 && issued - sensor_start_time > turn_last_busy) begin
          turn_last_busy = issued - sensor_start_time;
        end
        if (flags == 2'b01 && issued - sensor_start_time < turn_first_valid) begin
          turn_first_valid = issued - sensor_start_time;
        end
        if (conversion >= LEARNING && k == 0) begin
          aimed++;
        end

        // Check the conversion time
        if (flags == 2'b01 && reg_ack_time < request_time + CONVERSION_MIN * sensor_ns) begin
          fail($sformatf("conversion %0d: reading valid %.1f ns after the request, less than %0d sensor periods",
                         conversion, reg_ack_time - request_time, CONVERSION_MIN));
        end
        if (flags == 2'b10 && issued > written_time + CONVERSION_MAX * sensor_ns) begin
          fail($sformatf("conversion %0d: still converting %.1f ns after the write, more than %0d sensor periods",
                         conversion, issued - written_time, CONVERSION_MAX));
        end

        // Read SENSOR_CONTROL now and then
        if (pick(0, 3) == 0) begin
          reg_read(16'h3001, control);
          sensor_read(conversion, reading, state, reads, double_zero, next_flags);
          if (flags == next_flags && (flags == 2'b10 || flags == 2'b01)) begin
            control_checks++;
            if (control[0] !== flags[1]) begin
              fail($sformatf("conversion %0d: SENSOR_CONTROL bit 0 reads %b between two SENSOR_STATUS reads of %b",
                             conversion, control[0], flags));
            end
          end
        end
      end
      if (state != 2) begin
        fail($sformatf("conversion %0d: no valid reading within 12 reads after the expected end", conversion));
      end
      reg_read(16'h3001, control);
      if (control[0] !== 1'b0) begin
        fail($sformatf("conversion %0d: SENSOR_CONTROL bit 0 reads 1 after the reading was valid", conversion));
      end
      repeat (pick(0, 6)) @(posedge reg_clk);
      if (conversion % 24 == 23) begin
        $display("  %0d conversions, %0d reads, %0d read as 00, turn seen between %.1f and %.1f ns after a start",
                 conversion + 1, reads, double_zero, turn_last_busy, turn_first_valid);
      end
    end
    $display("sensor_status: reads turn from 10 to 01 between requests %.1f and %.1f ns after the sensor's start",
             turn_last_busy, turn_first_valid);
    summary = $sformatf("sensor_status: %0d conversions, %0d reads, %0d aimed at the turn, %0d read as 00, %0d %s",
                        conversions, reads, aimed, double_zero, control_checks, "SENSOR_CONTROL checks");
  endtask

  // template_access

  typedef struct {
    int kind;
    int request;
    int ack;
    int idle_from;
  } access_t;

  localparam int TEMPLATE_READ = 0;
  localparam int TEMPLATE_COMMIT = 1;
  localparam int NODE_READ = 2;
  localparam int NODE_COMMIT = 3;
  localparam int KINDS = 4;

  // Window tail after reg_ack, and quiet time before each access
  localparam int ACCESS_TAIL = 12;
  localparam int ACCESS_GAP = 140;

  function automatic int bubbles(input int slice, input int first, input int length);
    int count;
    count = 0;
    for (int k = first; k < first + length; k++) begin
      count += int'(!edge_slices[k][slice]);
    end
    return count;
  endfunction

  function automatic int written_spare(input int slice);
    int spare;
    do begin
      spare = SPARE_TEMPLATE_BASE + pick(0, SPARE_TEMPLATES - 1);
    end while (!template_written[slice][spare]);
    return spare;
  endfunction

  // Cost of one access against its quiet time
  function automatic void judge_access(input int slice, input access_t access, input string name, inout int cost_max,
                                       inout int base_bubbles, inout int over);
    int length;
    int window;
    int quiet;
    int cost;
    length = access.ack + ACCESS_TAIL - access.request;
    if (access.request - length < access.idle_from + ACCESS_TAIL) begin
      fail($sformatf("%s at cycle %0d: quiet time of %0d cycles before it is shorter than its window of %0d", name,
                     access.request, access.request - access.idle_from, length));
      return;
    end
    window = bubbles(slice, access.request, length);
    quiet = bubbles(slice, access.request - length, length);
    cost = window - quiet;
    base_bubbles += quiet;
    $display("  %s at cycle %0d: reg_ack %0d cycles later, no copy in %0d of %0d cycles, and in %0d of the quiet time's",
             name, access.request, access.ack - access.request, window, length, quiet);
    if (cost > 1) begin
      over++;
      fail($sformatf("%s at cycle %0d stopped the copy stream for %0d cycles", name, access.request, cost));
    end
    cost_max = cost > cost_max ? cost : cost_max;
  endfunction

  task automatic test_template_access();
    string kind_name [KINDS];
    access_t access;
    int slice;
    int round;
    int ids [2];
    int cost_max [KINDS];
    int done_count [KINDS];
    int base_bubbles;
    int over;
    int kind;
    int spare;
    int node;
    int word;
    logic [31:0] data;
    logic [255:0] value;
    kind_name[TEMPLATE_READ] = "template read";
    kind_name[TEMPLATE_COMMIT] = "template commit";
    kind_name[NODE_READ] = "node read";
    kind_name[NODE_COMMIT] = "node commit";
    slice = pick_slice();
    for (int k = 0; k < KINDS; k++) begin
      cost_max[k] = 0;
      done_count[k] = 0;
    end
    base_bubbles = 0;
    over = 0;
    spare = 0;
    node = 0;
    word = 0;
    program_slice(slice);
    for (int t = 0; t < SPARE_TEMPLATES / 2; t++) begin
      write_template(slice, SPARE_TEMPLATE_BASE + t, draw_wide());
    end
    for (int n = 0; n < 16; n++) begin
      write_node(slice, node_at(SPARE_NODE_BASE + n), make_node(slice, node_at(SPARE_NODE_BASE + n), 0));
    end
    set_ready(1'b1, 1'b1);

    round = 0;
    while (round < 8 && (done_count[TEMPLATE_READ] < 16 || done_count[TEMPLATE_COMMIT] < 10)) begin
      $display("template_access round %0d: slice %0d, two lists of %0d receivers, both ports ready", round, slice,
               LONG_LIST);
      ids[0] = send(slice, ROLE_LONG);
      ids[1] = send(slice, ROLE_OTHER_LONG);
      wait_first_copy(ids[1], 200);
      wait_cycles(80);
      while (received[ids[0]] > 0 && received[ids[1]] > 0 && slice_copies_left(ids[0]) > 500 &&
             slice_copies_left(ids[1]) > 500) begin
        kind = pick(0, 9);
        kind = kind < 4 ? TEMPLATE_READ : kind < 7 ? TEMPLATE_COMMIT : kind < 8 ? NODE_COMMIT : NODE_READ;
        wait_cycles(ACCESS_GAP);

        // Stage the other words first, then wait again so that the commit has its own quiet time
        if (kind == TEMPLATE_COMMIT) begin
          spare = SPARE_TEMPLATE_BASE + pick(0, SPARE_TEMPLATES - 1);
          value = draw_wide();
          for (int w = 0; w < 7; w++) begin
            slice_write(slice, 14'(8 * spare + w), value[32 * w +: 32]);
          end
          wait_cycles(ACCESS_GAP);
        end else if (kind == NODE_COMMIT) begin
          node = node_at(SPARE_NODE_BASE + pick(0, 15));
          value[63:0] = make_node(slice, node, 0);
          slice_write(slice, 14'h0800 + 14'(2 * node), value[31:0]);
          wait_cycles(ACCESS_GAP);
        end
        access.kind = kind;
        access.idle_from = cycle - ACCESS_GAP;
        case (kind)
          TEMPLATE_READ: begin
            spare = written_spare(slice);
            word = pick(0, 7);
            reg_begin(1'b0, slice_address(slice, 14'(8 * spare + word)), 32'd0);
          end
          TEMPLATE_COMMIT: begin
            reg_begin(1'b1, slice_address(slice, 14'(8 * spare + 7)), value[255:224]);
            template_value[slice][spare] = value;
            template_written[slice][spare] = 1'b1;
          end
          NODE_READ: begin
            node = node_at(SPARE_NODE_BASE + pick(0, 15));
            word = pick(0, 1);
            reg_begin(1'b0, slice_address(slice, 14'h0800 + 14'(2 * node + word)), 32'd0);
          end
          default: begin
            reg_begin(1'b1, slice_address(slice, 14'h0801 + 14'(2 * node)), value[63:32]);
            node_value[slice][node] = value[63:0];
          end
        endcase
        access.request = reg_request_cycle;
        reg_await(ACK_LIMIT, data);
        access.ack = reg_ack_cycle;
        reg_end();
        judge_access(slice, access, kind_name[kind], cost_max[kind], base_bubbles, over);

        // Check read data
        if (kind == TEMPLATE_READ && data !== template_value[slice][spare][32 * word +: 32]) begin
          fail($sformatf("template %0d word %0d read %h, written %h", spare, word, data,
                         template_value[slice][spare][32 * word +: 32]));
        end
        if (kind == NODE_READ && data !== node_value[slice][node][32 * word +: 32]) begin
          fail($sformatf("node %0d word %0d read %h, written %h", node, word, data,
                         node_value[slice][node][32 * word +: 32]));
        end
        done_count[kind]++;
      end
      drain($sformatf("round %0d", round), 8000);
      round++;
    end
    if (done_count[TEMPLATE_READ] < 16 || done_count[TEMPLATE_COMMIT] < 10) begin
      fail($sformatf("only %0d template reads and %0d commits were made beside the two lists",
                     done_count[TEMPLATE_READ], done_count[TEMPLATE_COMMIT]));
    end

    for (int k = 0; k < KINDS; k++) begin
      $display("template_access: %0d of kind %s, worst cost %0d (cycles without a copy, less the quiet time's)",
               done_count[k], kind_name[k], cost_max[k]);
    end

    // Read back the spare templates
    for (int t = SPARE_TEMPLATE_BASE; t < SPARE_TEMPLATE_BASE + SPARE_TEMPLATES; t++) begin
      if (template_written[slice][t]) begin
        for (int w = 0; w < 8; w++) begin
          reg_read_check($sformatf("template %0d word %0d", t, w), slice_address(slice, 14'(8 * t + w)),
                         template_value[slice][t][32 * w +: 32]);
        end
      end
    end
    summary = {$sformatf("template_access: %0d template reads and %0d commits cost at most %0d and %0d cycles, ",
                         done_count[TEMPLATE_READ], done_count[TEMPLATE_COMMIT], cost_max[TEMPLATE_READ],
                         cost_max[TEMPLATE_COMMIT]),
               $sformatf("%0d node accesses at most %0d, %0d accesses over one cycle, ",
                         done_count[NODE_READ] + done_count[NODE_COMMIT],
                         cost_max[NODE_READ] > cost_max[NODE_COMMIT] ? cost_max[NODE_READ] : cost_max[NODE_COMMIT], over),
               $sformatf("%0d cycles without a copy in the quiet windows", base_bubbles)};
  endtask

  // Hold run helpers

  // Draw a free table index with bit index_bit set whose neighbour with that bit clear is free too
  function automatic int paired_index(input int slice);
    int index;
    int mask;
    bit clash;
    mask = 1 << index_bit;
    do begin
      index = pick(0, 255) | mask;
      clash = 1'b0;
      for (int role = 0; role < ROLES; role++) begin
        clash |= group_index[slice][role] == index || group_index[slice][role] == (index & ~mask);
      end
    end while (clash);
    return index;
  endfunction

  // Move a role to another table index with a fresh window
  task automatic place_group(input int slice, input int role, input int index);
    group_index[slice][role] = index;
    sequence_next[slice][role] = 64'(pick(1, 1000));
    write_window(slice, index, 128'd0);
  endtask

  function automatic int group_number(input int slice, input int role);
    return int'(group_of(slice, group_index[slice][role]));
  endfunction

  task automatic read_status(input int slice, output logic [31:0] status);
    reg_read(slice_address(slice, 14'h2000), status);
  endtask

  task automatic wait_complete(input int id, input int limit);
    int waited;
    waited = 0;
    while (!complete(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // hold_unlisted_group

  // The commit's cycle cannot be seen at the ports, so the stall's start is swept over the cycles after reg_req. A
  // stall a few cycles ahead of the commit leaves the list's copies piling up in the slice while its walk goes on.
  localparam int UNLISTED_TRIALS = 48;
  localparam int STALL_SPAN = 24;

  task automatic test_hold_unlisted_group();
    int slice;
    int listed;
    int unlisted;
    int long_id;
    int lists;
    int version;
    int stall_at;
    int left;
    int left_min;
    int ack_max;
    logic [31:0] status;
    slice = pick_slice();
    program_slice(slice);

    // Place the list's group and the committed group at indices that differ in bit index_bit alone. A receiver that
    // carries its group with that bit wrong is then marked by the commit and shows in STATUS bit 2.
    listed = paired_index(slice);
    unlisted = listed & ~(1 << index_bit);
    place_group(slice, ROLE_LONG, listed);
    place_group(slice, ROLE_UNUSED, unlisted);
    write_group(slice, ROLE_LONG, entry(ring_head(0), LONG_LIST, 1'b1));
    write_group(slice, ROLE_UNUSED, entry(pick(0, 1023), pick(0, 2048), 1'b0));
    $display("hold_unlisted_group: slice %0d, list of group %0d (index %h), commits of group %0d (index %h), no list",
             slice, group_number(slice, ROLE_LONG), listed, group_number(slice, ROLE_UNUSED), unlisted);
    set_ready(1'b1, 1'b1);
    long_id = -1;
    lists = 0;
    left_min = LONG_LIST;
    ack_max = 0;

    for (int trial = 0; trial < UNLISTED_TRIALS; trial++) begin
      // Start a list once the last one runs short
      if (long_id < 0 || slice_copies_left(long_id) < 300) begin
        if (long_id >= 0) begin
          drain($sformatf("list %0d", lists), 8000);
        end
        long_id = send(slice, ROLE_LONG);
        lists++;
        wait_accepted(long_id, 100);
        wait_first_copy(long_id, 100);
      end
      wait_cycles(pick(20, 40));

      // Stall both ports some cycles after reg_req, and commit the unlisted group's entry
      stall_at = trial % STALL_SPAN;
      group_begin(slice, ROLE_UNUSED, entry(short_head(0), pick(1, 6), 1'(trial % 2)), version);
      fork
        begin
          wait_cycles(stall_at);
          ready_want[0] = 1'b0;
          ready_want[1] = 1'b0;
        end
        begin
          group_await(version);
          reg_end();
        end
      join
      ack_max = reg_waited > ack_max ? reg_waited : ack_max;

      // The listed group's copies wait in the slice, and none of them belongs to the committed group
      read_status(slice, status);
      left = slice_copies_left(long_id);
      left_min = left < left_min ? left : left_min;
      if (trial % 8 == 0) begin
        $display("  trial %0d: ports stalled %0d cycles after reg_req, STATUS %h, %0d copies of the list left", trial,
                 stall_at, status, left);
      end
      if (status[2] !== 1'b0) begin
        fail($sformatf("trial %0d: STATUS %h, bit 2 set after a commit of group %0d, which has no list (stall at %0d)",
                       trial, status, group_number(slice, ROLE_UNUSED), stall_at));
      end
      if (left <= SPINE_COPIES) begin
        fail($sformatf("trial %0d: only %0d copies of the list were left, so none had to wait in the slice", trial,
                       left));
      end
      set_ready(1'b1, 1'b1);
    end
    drain("hold_unlisted_group", 8000);
    read_status(slice, status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("STATUS %h, bit 2 set with the engine idle", status));
    end
    summary = {$sformatf("hold_unlisted_group: %0d commits beside %0d lists, stalls 0 to %0d cycles after reg_req, ",
                         UNLISTED_TRIALS, lists, STALL_SPAN - 1),
               $sformatf("reg_ack within %0d reg_clk cycles, at least %0d copies left at each STATUS read", ack_max,
                         left_min)};
  endtask

  // hold_queued_copies

  localparam int QUEUED_ROUNDS = 8;

  // Let a short list end its walk behind stalled ports, then commit its group's entry
  task automatic queued_round(input int round, input int slice, inout int gap_min);
    int count;
    int old_id;
    int new_id;
    int gap;
    logic [31:0] status;

    // Start a list of a few more receivers than the spine holds
    place_group(slice, ROLE_NEW, paired_index(slice));
    count = pick(SPINE_COPIES + 1, SPINE_COPIES + 4);
    set_ready(1'b0, 1'b0);
    write_group(slice, ROLE_NEW, entry(ring_head(0), count, 1'b1));
    old_id = send(slice, ROLE_NEW);
    wait_accepted(old_id, 100);
    wait_cycles(60);

    // Commit while the list's last copies wait in the slice
    write_group(slice, ROLE_NEW, entry(ring_head(0), pick(2, 6), 1'b1));
    read_status(slice, status);
    $display("queued round %0d: slice %0d, group %0d, list of %0d with ports stalled, STATUS %h after the commit", round,
             slice, group_number(slice, ROLE_NEW), count, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("round %0d: STATUS %h, bit 2 clear after a commit of group %0d, whose list has %0d copies not transferred",
                     round, status, group_number(slice, ROLE_NEW), count - received[old_id]));
    end

    // Send a descriptor that sees the new entry
    new_id = send(slice, ROLE_NEW);
    wait_accepted(new_id, 100);
    wait_cycles(40);
    read_status(slice, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("round %0d: STATUS %h, bit 2 clear with %0d copies of the old list not transferred and a new one waiting",
                     round, status, count - received[old_id]));
    end

    // Open the ports
    set_ready(1'b1, 1'b1);
    wait_complete(old_id, 2000);
    read_status(slice, status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("round %0d: STATUS %h, bit 2 set after the old list's last copy", round, status));
    end
    drain($sformatf("round %0d", round), 3000);
    gap = received[new_id] > 0 ? first_edge[new_id] - last_edge[old_id] : -1;
    $display("  new descriptor's first copy %0d cycles after the old list's last", gap);
    if (gap <= 0) begin
      fail($sformatf("round %0d: the new descriptor's first copy left %0d cycles after the old list's last", round,
                     gap));
    end
    gap_min = gap < gap_min ? gap : gap_min;
  endtask

  task automatic test_hold_queued_copies();
    int gap_min;
    gap_min = 1 << 30;
    for (int s = 0; s < 4; s++) begin
      program_slice(s);
    end
    for (int round = 0; round < QUEUED_ROUNDS; round++) begin
      queued_round(round, round % 4, gap_min);
    end
    summary = $sformatf("hold_queued_copies: %0d rounds, first copy of a new descriptor at least %0d cycles after the old list",
                        QUEUED_ROUNDS, gap_min);
  endtask

  // hold_last_receiver

  localparam int LAST_RECEIVER_ROUNDS = 4;

  // Commit while a list still has nodes to read, then let its copies out one at a time
  task automatic last_receiver_round(input int round, input int slice, inout int reads);
    int count;
    int old_id;
    int new_id;
    int left;
    int last_reads;
    logic [31:0] status;
    logic [31:0] after;

    // Fill the slice behind stalled ports. An even count makes the last copy receiver 1 of the last node.
    place_group(slice, ROLE_NEW, paired_index(slice));
    count = 2 * pick(10, 16);
    set_ready(1'b0, 1'b0);
    write_group(slice, ROLE_NEW, entry(ring_head(0), count, 1'b1));
    old_id = send(slice, ROLE_NEW);
    wait_accepted(old_id, 100);
    wait_cycles(60);

    // Commit, and send a descriptor that sees the new entry
    write_group(slice, ROLE_NEW, entry(ring_head(0), pick(2, 6), 1'b1));
    new_id = send(slice, ROLE_NEW);
    wait_accepted(new_id, 100);

    // Release one copy at a time. With more copies left than the spine holds, the last one is still in the slice.
    last_reads = 0;
    left = count - received[old_id];
    while (left > SPINE_COPIES) begin
      read_status(slice, status);
      reads++;
      if (status[2] !== 1'b1) begin
        fail($sformatf("round %0d: STATUS %h, bit 2 clear with %0d copies of the old list not transferred", round, status,
                       left));
      end
      if (left == SPINE_COPIES + 1) begin
        last_reads++;
      end
      egress_pulse();
      wait_cycles(20);
      left = count - received[old_id];
    end
    read_status(slice, after);
    $display("last receiver round %0d: slice %0d, group %0d, list of %0d, STATUS %h with %0d copies left and %h with %0d",
             round, slice, group_number(slice, ROLE_NEW), count, status, SPINE_COPIES + 1, after, left);
    if (last_reads == 0) begin
      fail($sformatf("round %0d: no STATUS read with exactly %0d copies of the old list left", round,
                     SPINE_COPIES + 1));
    end

    // Open the ports
    set_ready(1'b1, 1'b1);
    wait_complete(old_id, 2000);
    read_status(slice, status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("round %0d: STATUS %h, bit 2 set after the old list's last copy", round, status));
    end
    drain($sformatf("round %0d", round), 3000);
  endtask

  task automatic test_hold_last_receiver();
    int reads;
    reads = 0;
    for (int s = 0; s < 4; s++) begin
      program_slice(s);
    end
    for (int round = 0; round < LAST_RECEIVER_ROUNDS; round++) begin
      last_receiver_round(round, round, reads);
    end
    summary = $sformatf("hold_last_receiver: %0d rounds, %0d STATUS reads with the old list's last copy in the slice",
                        LAST_RECEIVER_ROUNDS, reads);
  endtask

  // End the run

  task automatic finish_run();
    if (summary != "") begin
      $display("%s", summary);
    end
    $display("%0d descriptors, %0d copies checked, %0d errors", descriptor_total, copies_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("collision test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    for (int id = 0; id < MAX_DESCRIPTORS; id++) begin
      offered[id] = -1;
      accepted[id] = -1;
      base_version[id] = -1;
      seen_version[id] = -1;
      expected_count[id] = 0;
      received[id] = 0;
      walk_node[id] = 0;
      first_edge[id] = -1;
      last_edge[id] = -1;
      earlier[id] = -1;
      broken[id] = 1'b0;
      descriptor_slice[id] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 256; i++) begin
        last_accepted[s][i] = -1;
        template_value[s][i] = '0;
        template_written[s][i] = 1'b0;
      end
      for (int n = 0; n < 1024; n++) begin
        node_value[s][n] = '0;
      end
      for (int r = 0; r < ROLES; r++) begin
        group_index[s][r] = 0;
        sequence_next[s][r] = 64'd1;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "group_hold";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("collision test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    // Take the slice and the index bit from the command line, and refuse those that the run would ignore
    if ($value$plusargs("slice=%d", slice_wanted)) begin
      $display("slice %0d from +slice", slice_wanted);
      if (slice_wanted < 0 || slice_wanted > 3) begin
        fail($sformatf("+slice=%0d is not a slice from 0 to 3", slice_wanted));
      end
      if (test_name != "group_hold" && test_name != "reset_group_write" && test_name != "template_access" &&
          test_name != "hold_unlisted_group") begin
        fail($sformatf("+slice given, but %s picks no slice", test_name));
      end
    end
    if ($value$plusargs("index_bit=%d", index_bit)) begin
      $display("table index bit %0d from +index_bit", index_bit);
      if (index_bit < 0 || index_bit > 7) begin
        fail($sformatf("+index_bit=%0d is not a table index bit from 0 to 7", index_bit));
      end
      if (test_name != "hold_unlisted_group" && test_name != "hold_queued_copies" &&
          test_name != "hold_last_receiver") begin
        fail($sformatf("+index_bit given, but %s draws no paired index", test_name));
      end
    end
    if (errors > 0) begin
      finish_run();
    end
    start_engine();
    case (test_name)
      "group_hold": test_group_hold();
      "reset_group_write": test_reset_group_write();
      "sensor_status": test_sensor_status(96);
      "template_access": test_template_access();
      "hold_unlisted_group": test_hold_unlisted_group();
      "hold_queued_copies": test_hold_queued_copies();
      "hold_last_receiver": test_hold_last_receiver();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a hung run
  initial begin
    #400us;
    fail("watchdog: the run did not end within 400 us");
    finish_run();
  end

endmodule
