// List walker

module mre_slice_walker
  import mre_pkg::*;
  import mre_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // New lists from the lookup
  input  logic                         list_valid,
  input  logic [INDEX_WIDTH-1:0]       list_index,
  input  logic [NODE_ADDR_WIDTH-1:0]   list_pointer,
  input  logic [COUNT_WIDTH-1:0]       list_count,
  input  logic [HANDLE_WIDTH-1:0]      list_handle,
  input  logic [LENGTH_WIDTH-1:0]      list_length,
  input  logic                         list_started,
  input  logic                         list_drain,
  input  logic                         list_hold,
  output logic [2:0]                   pending_count,

  // Speculative head read
  input  logic                         probe_valid,
  input  logic [INDEX_WIDTH-1:0]       probe_index,
  input  logic [HANDLE_WIDTH-1:0]      probe_handle,
  input  logic [LENGTH_WIDTH-1:0]      probe_length,
  input  logic [GROUP_ENTRY_WIDTH-1:0] group_rdata,
  input  logic                         speculation_ok,
  output logic                         speculate,
  output logic [NODE_ADDR_WIDTH-1:0]   head_next,

  // Node banks
  output logic [3:0]                   node_ce,
  output logic [3:0]                   node_we,
  output logic [7:0]                   node_addr,
  output logic [NODE_WIDTH-1:0]        node_wdata,
  input  logic [NODE_WIDTH-1:0]        node_rdata [4],

  // Template port
  output logic                         template_ce,
  output logic                         template_we,
  output logic [7:0]                   template_addr,
  output logic [TEMPLATE_WIDTH-1:0]    template_wdata,

  // Register access
  input  logic                         cfg_node_request,
  input  logic                         cfg_node_write,
  input  logic [NODE_ADDR_WIDTH-1:0]   cfg_node,
  input  logic [NODE_WIDTH-1:0]        cfg_node_data,
  output logic                         cfg_node_grant,
  input  logic                         cfg_template_request,
  input  logic                         cfg_template_write,
  input  logic [7:0]                   cfg_template_index,
  input  logic [TEMPLATE_WIDTH-1:0]    cfg_template_data,
  output logic                         cfg_template_grant,
  input  logic [7:0]                   quota,

  // Drain and group hold
  input  logic                         drain_set,
  input  logic                         hold_set,
  input  logic [INDEX_WIDTH-1:0]       hold_index,
  input  logic [INDEX_WIDTH-1:0]       hold_group,
  input  logic                         hold_pending,
  output logic                         walker_drain,
  output logic                         walker_hold,

  // Receivers to the rewriter
  input  logic [3:0]                   rewriter_reserved,
  output logic                         receiver_valid,
  output logic [TAG_WIDTH-1:0]         receiver_tag,
  output logic [HANDLE_WIDTH-1:0]      receiver_handle,
  output logic [LENGTH_WIDTH-1:0]      receiver_length,
  output logic                         receiver_last,
  output logic                         receiver_drain,
  output logic                         receiver_hold,
  output logic [INDEX_WIDTH-1:0]       receiver_group,

  output logic [ORDER_BITS-1:0]        lists_active,
  output logic                         busy
);

  localparam int LISTS = ACTIVE_LISTS;
  localparam int ORDER_INDEX_BITS = $clog2(LISTS);

  // Pending lists
  logic [INDEX_WIDTH-1:0]     pending_index [PENDING_DEPTH];
  logic [NODE_ADDR_WIDTH-1:0] pending_pointer [PENDING_DEPTH];
  logic [COUNT_WIDTH-1:0]     pending_receivers [PENDING_DEPTH];
  logic [HANDLE_WIDTH-1:0]    pending_handle [PENDING_DEPTH];
  logic [LENGTH_WIDTH-1:0]    pending_length [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0]   pending_started;
  logic [PENDING_DEPTH-1:0]   pending_valid;
  logic [PENDING_DEPTH-1:0]   pending_drain;
  logic [PENDING_DEPTH-1:0]   pending_hold;
  logic [1:0]                 pending_read;
  logic [1:0]                 pending_write;

  // List contexts
  logic [LISTS-1:0]           context_valid;
  logic [NODE_ADDR_WIDTH-1:0] context_pointer [LISTS];
  logic [COUNT_WIDTH-1:0]     context_remaining [LISTS];
  logic [7:0]                 context_quota_used [LISTS];
  logic [HANDLE_WIDTH-1:0]    context_handle [LISTS];
  logic [LENGTH_WIDTH-1:0]    context_length [LISTS];
  logic [LISTS-1:0]           context_drain;
  logic [LISTS-1:0]           context_hold;
  logic [INDEX_WIDTH-1:0]     context_group [LISTS];
  logic [LISTS-1:0]           context_older [LISTS];
  logic [LISTS-1:0]           context_blocked;

  // Admission order, the first two entries are in flight
  logic [CONTEXT_BITS-1:0]    order [LISTS];
  logic [ORDER_BITS-1:0]      order_count;
  logic                       turn;
  logic [CONTEXT_BITS-1:0]    order_next [LISTS];
  logic [ORDER_BITS-1:0]      order_count_next;

  // Node read in flight
  logic                       node_valid;
  logic                       node_speculative;
  logic [CONTEXT_BITS-1:0]    node_context;
  logic [1:0]                 node_bank;
  logic                       node_two;
  logic                       node_last;
  logic [HANDLE_WIDTH-1:0]    node_handle;
  logic [LENGTH_WIDTH-1:0]    node_length;
  logic                       node_drain;
  logic                       node_hold;
  logic [INDEX_WIDTH-1:0]     node_group;
  logic [NODE_WIDTH-1:0]      node_word;

  // Receiver 1 waiting for the template port
  logic                       second_valid;
  logic                       second_speculative;
  logic [7:0]                 second_template;
  logic [TAG_WIDTH-1:0]       second_tag;
  logic [HANDLE_WIDTH-1:0]    second_handle;
  logic [LENGTH_WIDTH-1:0]    second_length;
  logic                       second_last;
  logic                       second_drain;
  logic                       second_hold;
  logic [INDEX_WIDTH-1:0]     second_group;

  // Template read in flight
  logic                       read_valid;
  logic                       read_speculative;
  logic [TAG_WIDTH-1:0]       read_tag;
  logic [HANDLE_WIDTH-1:0]    read_handle;
  logic [LENGTH_WIDTH-1:0]    read_length;
  logic                       read_last;
  logic                       read_drain;
  logic                       read_hold;
  logic [INDEX_WIDTH-1:0]     read_group;

  logic                       from_pending;
  logic                       source_valid;
  logic [INDEX_WIDTH-1:0]     source_index;
  logic [NODE_ADDR_WIDTH-1:0] source_pointer;
  logic [COUNT_WIDTH-1:0]     source_receivers;
  logic [HANDLE_WIDTH-1:0]    source_handle;
  logic [LENGTH_WIDTH-1:0]    source_length;
  logic                       source_started;
  logic                       source_drain;
  logic                       source_hold;
  logic                       source_held;
  logic                       free_found;
  logic [CONTEXT_BITS-1:0]    free_context;
  logic                       allocate;
  logic                       pending_push;
  logic                       pending_pop;

  logic [4:0]                 node_receivers;
  logic [4:0]                 reserved;
  logic                       port_taken;
  logic                       throttle_ok;
  logic                       traffic_blocked;
  logic                       step;
  logic                       walk;
  logic                       yield_turn;
  logic                       move;
  logic                       position;
  logic [CONTEXT_BITS-1:0]    order_head;
  logic [CONTEXT_BITS-1:0]    current;
  logic [NODE_ADDR_WIDTH-1:0] current_pointer;
  logic [COUNT_WIDTH-1:0]     current_remaining;
  logic                       current_two;
  logic                       current_last;
  logic                       current_blocked;
  logic [7:0]                 quota_effective;
  logic                       quota_done;
  logic                       rotate;
  logic                       retire;
  logic                       group_two;
  logic                       group_last;
  logic [1:0]                 bank;
  logic [COUNT_WIDTH-1:0]     group_count;

  // Pick the source of a new context, the pending queue before the lookup
  assign from_pending = pending_count != 3'd0;
  always_comb begin
    if (from_pending) begin
      source_valid = 1'b1;
      source_index = pending_index[pending_read];
      source_pointer = pending_pointer[pending_read];
      source_receivers = pending_receivers[pending_read];
      source_handle = pending_handle[pending_read];
      source_length = pending_length[pending_read];
      source_started = pending_started[pending_read];
      source_drain = pending_drain[pending_read];
      source_hold = pending_hold[pending_read];
    end else begin
      source_valid = list_valid;
      source_index = list_index;
      source_pointer = list_pointer;
      source_receivers = list_count;
      source_handle = list_handle;
      source_length = list_length;
      source_started = list_started;
      source_drain = list_drain;
      source_hold = list_hold;
    end
  end

  // Hold a list that saw a rewritten group entry until the older lists of its group end
  // A group write marks only what belongs to its group: contexts and queued lists by their index, and receivers in
  // flight by the group they carry. A second group write waits until no mark is left, so every mark is of hold_group.
  assign source_held = hold_pending && source_index == hold_group && !source_hold;

  // Find a free context
  always_comb begin
    free_found = 1'b0;
    free_context = '0;
    for (int i = LISTS - 1; i >= 0; i--) begin
      if (!context_valid[i]) begin
        free_found = 1'b1;
        free_context = CONTEXT_BITS'(i);
      end
    end
  end

  assign allocate = source_valid && free_found && !source_held;
  assign pending_pop = allocate && from_pending;
  assign pending_push = list_valid && !(allocate && !from_pending);

  // Keep the pending queue
  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_index[pending_write] <= list_index;
      pending_pointer[pending_write] <= list_pointer;
      pending_receivers[pending_write] <= list_count;
      pending_handle[pending_write] <= list_handle;
      pending_length[pending_write] <= list_length;
      pending_started[pending_write] <= list_started;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_drain <= '0;
      pending_hold <= '0;
      pending_read <= '0;
      pending_write <= '0;
      pending_count <= '0;
    end else begin
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (pending_push && pending_write == 2'(i)) begin
          pending_valid[i] <= 1'b1;
          pending_drain[i] <= list_drain || drain_set;
          pending_hold[i] <= list_hold || (hold_set && list_index == hold_index);
        end else begin
          if (pending_pop && pending_read == 2'(i)) begin
            pending_valid[i] <= 1'b0;
          end
          pending_drain[i] <= pending_drain[i] || drain_set;
          pending_hold[i] <= pending_hold[i] || (hold_set && pending_index[i] == hold_index);
        end
      end
      if (pending_push) begin
        pending_write <= pending_write + 2'd1;
      end
      if (pending_pop) begin
        pending_read <= pending_read + 2'd1;
      end
      pending_count <= pending_count + {2'd0, pending_push} - {2'd0, pending_pop};
    end
  end

  // Arm the checks after 16 cycles of reset, half the shortest core reset, since a power-up value says nothing
  // The spine's reset pipeline and credit returns also power up at random, so a reset of a cycle or two can reach
  // the slice before the real one, with credits still arriving from the spine's unreset state.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (!reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles[4]) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the pending queue and the receiver slots
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pending_push && !pending_pop && pending_count == 3'(PENDING_DEPTH)));
      assert (!(node_valid && second_valid));
    end
  end

  // Limit node reads to the room left for their copies
  assign node_receivers = node_valid ? (node_two ? 5'd2 : 5'd1) : 5'd0;
  assign reserved = {1'b0, rewriter_reserved} + {4'd0, read_valid} + {4'd0, second_valid} + node_receivers;
  assign throttle_ok = reserved + 5'd2 <= 5'(OUTPUT_DEPTH);

  // Receiver 1 of the node in flight takes the template port next, so no read may start now
  // A register access to a template waits for the port to be free and takes it for one cycle. A node read in that
  // cycle returns in the next one, so only the cycles before the grant stop the walk.
  assign port_taken = node_valid && node_two;
  assign traffic_blocked = cfg_node_request || (cfg_template_request && !cfg_template_grant);

  // Select the list to read
  // A node's next pointer is written into its context when the node returns. A read in the following
  // cycle would meet receiver 1 on the template port, so no read needs the returning pointer itself.
  assign position = (order_count >= 3'd2) ? turn : 1'b0;
  // Keep the context index within the contexts that exist, since an order entry has no reset and
  // ACTIVE_LISTS need not be a power of two.
  assign order_head = order[ORDER_INDEX_BITS'(position)];
  assign current = (int'(order_head) < LISTS) ? order_head : '0;
  assign current_pointer = context_pointer[current];
  assign current_remaining = context_remaining[current];
  assign current_two = current_remaining > 12'd1;
  assign current_last = current_remaining <= 12'd2;
  assign quota_effective = (quota == 8'd0) ? 8'd1 : quota;
  assign quota_done = {1'b0, context_quota_used[current]} + 9'd1 >= {1'b0, quota_effective};

  // Hold back a list while an older list of its group has not read the node it would read next
  // Lists of one group walk the same nodes, so the one with more receivers left is behind.
  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      context_blocked[i] = 1'b0;
      for (int j = 0; j < LISTS; j++) begin
        if (j != i && context_valid[j] && context_older[i][j] && context_group[j] == context_group[i]
            && context_remaining[j] >= context_remaining[i]) begin
          context_blocked[i] = 1'b1;
        end
      end
    end
  end
  assign current_blocked = context_blocked[current];

  // Read for the current list, or let a held-back list yield its turn
  assign step = order_count != 3'd0 && !port_taken && throttle_ok && !traffic_blocked;
  assign walk = step && !current_blocked;
  assign yield_turn = step && current_blocked;
  assign retire = walk && current_last;
  assign rotate = walk && !current_last && quota_done && order_count > 3'd2;
  assign move = rotate || (yield_turn && order_count > 3'd2);

  // Read the head node early when nothing else is in the walker
  assign speculate = probe_valid && order_count == 3'd0 && pending_count == 3'd0 && !list_valid
                     && !port_taken && throttle_ok && !traffic_blocked && !hold_pending;
  assign group_count = group_rdata[GROUP_COUNT_LSB +: COUNT_WIDTH];
  assign group_two = group_count > 12'd1;
  assign group_last = group_count <= 12'd2;

  // Drive the node banks
  assign cfg_node_grant = cfg_node_request;
  always_comb begin
    if (cfg_node_grant) begin
      node_addr = cfg_node[7:0];
      bank = cfg_node[9:8];
    end else if (speculate) begin
      node_addr = group_rdata[GROUP_HEAD_LSB +: 8];
      bank = group_rdata[GROUP_HEAD_LSB + 8 +: 2];
    end else begin
      node_addr = current_pointer[7:0];
      bank = current_pointer[9:8];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      node_ce[i] = (cfg_node_grant || speculate || walk) && bank == 2'(i);
      node_we[i] = cfg_node_grant && cfg_node_write && bank == 2'(i);
    end
  end
  assign node_wdata = cfg_node_data;

  // Update the admission order
  always_comb begin
    logic [ORDER_BITS-1:0] tail;
    for (int i = 0; i < LISTS; i++) begin
      order_next[i] = order[i];
    end
    tail = order_count;
    if (retire || move) begin
      for (int i = 0; i < LISTS - 1; i++) begin
        if (i >= int'(position)) begin
          order_next[i] = order[i + 1];
        end
      end
      tail = order_count - 3'd1;
    end
    if (move) begin
      order_next[ORDER_INDEX_BITS'(tail)] = current;
      tail = tail + 3'd1;
    end
    if (allocate) begin
      order_next[ORDER_INDEX_BITS'(tail)] = free_context;
      tail = tail + 3'd1;
    end
    order_count_next = tail;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      order[i] <= order_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      turn <= 1'b0;
    end else begin
      order_count <= order_count_next;
      if (retire || move) begin
        turn <= 1'b0;
      end else if (walk || yield_turn) begin
        turn <= !position;
      end
    end
  end

  // Update the contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
      context_drain <= '0;
      context_hold <= '0;
    end else begin
      for (int i = 0; i < LISTS; i++) begin
        if (allocate && free_context == CONTEXT_BITS'(i)) begin
          context_valid[i] <= 1'b1;
          context_drain[i] <= source_drain || drain_set;
          context_hold[i] <= source_hold || (hold_set && source_index == hold_index);
        end else begin
          if (retire && current == CONTEXT_BITS'(i)) begin
            context_valid[i] <= 1'b0;
          end
          context_drain[i] <= context_drain[i] || drain_set;
          context_hold[i] <= context_hold[i] || (hold_set && context_group[i] == hold_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      if (allocate && free_context == CONTEXT_BITS'(i)) begin
        context_pointer[i] <= source_pointer;
        context_remaining[i] <= source_receivers;
        context_quota_used[i] <= source_started ? 8'd1 : 8'd0;
        context_group[i] <= source_index;
        context_handle[i] <= source_handle;
        context_length[i] <= source_length;
      end else begin
        if (walk && current == CONTEXT_BITS'(i)) begin
          context_remaining[i] <= current_remaining - (current_two ? 12'd2 : 12'd1);
          if (rotate) begin
            context_quota_used[i] <= 8'd0;
          end else if (context_quota_used[i] != 8'hff) begin
            context_quota_used[i] <= context_quota_used[i] + 8'd1;
          end
        end else if (move && current == CONTEXT_BITS'(i)) begin
          context_quota_used[i] <= 8'd0;
        end
        if (node_valid && !node_speculative && !node_last && node_context == CONTEXT_BITS'(i)) begin
          context_pointer[i] <= node_word[NODE_NEXT_LSB +: NODE_ADDR_WIDTH];
        end
      end
    end
  end

  // Record which lists are older than a new one
  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      if (allocate && free_context == CONTEXT_BITS'(i)) begin
        context_older[i] <= context_valid;
      end else if (allocate) begin
        context_older[i][free_context] <= 1'b0;
      end
    end
  end

  // Start a node read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_speculative <= 1'b0;
    end else begin
      node_valid <= walk || speculate;
      node_speculative <= speculate;
    end
  end

  always_ff @(posedge clk) begin
    if (speculate) begin
      node_bank <= bank;
      node_two <= group_two;
      node_last <= group_last;
      node_handle <= probe_handle;
      node_length <= probe_length;
      node_drain <= drain_set;
      node_hold <= hold_set && probe_index == hold_index;
      node_group <= probe_index;
    end else if (walk) begin
      node_context <= current;
      node_bank <= bank;
      node_two <= current_two;
      node_last <= current_last;
      node_handle <= context_handle[current];
      node_length <= context_length[current];
      node_drain <= context_drain[current] || drain_set;
      node_hold <= context_hold[current] || (hold_set && context_group[current] == hold_index);
      node_group <= context_group[current];
    end else begin
      node_drain <= node_drain || drain_set;
      node_hold <= node_hold || (hold_set && node_group == hold_index);
    end
  end

  // Take the returning node from its bank
  assign node_word = node_rdata[node_bank];
  assign head_next = node_word[NODE_NEXT_LSB +: NODE_ADDR_WIDTH];

  // Drive the template port, receiver 1 goes one cycle after receiver 0
  assign cfg_template_grant = cfg_template_request && !node_valid && !second_valid;
  assign template_ce = node_valid || second_valid || cfg_template_grant;
  assign template_we = cfg_template_grant && cfg_template_write;
  assign template_wdata = cfg_template_data;
  always_comb begin
    if (cfg_template_grant) begin
      template_addr = cfg_template_index;
    end else if (second_valid) begin
      template_addr = second_template;
    end else begin
      template_addr = node_word[NODE_RX0_TEMPLATE_LSB +: 8];
    end
  end

  // Hold receiver 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= node_valid && node_two;
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid && node_two) begin
      second_speculative <= node_speculative;
      second_template <= node_word[NODE_RX1_TEMPLATE_LSB +: 8];
      second_tag <= node_word[NODE_RX1_TAG_LSB +: TAG_WIDTH];
      second_handle <= node_handle;
      second_length <= node_length;
      second_last <= node_last;
      second_drain <= node_drain || drain_set;
      second_hold <= node_hold || (hold_set && node_group == hold_index);
      second_group <= node_group;
    end
  end

  // Register the receiver whose template is being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (second_valid) begin
      read_valid <= !(second_speculative && !speculation_ok);
    end else begin
      read_valid <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      read_speculative <= 1'b0;
      read_tag <= second_tag;
      read_handle <= second_handle;
      read_length <= second_length;
      read_last <= second_last;
      read_drain <= second_drain || drain_set;
      read_hold <= second_hold || (hold_set && second_group == hold_index);
      read_group <= second_group;
    end else if (node_valid) begin
      read_speculative <= node_speculative;
      read_tag <= node_word[NODE_RX0_TAG_LSB +: TAG_WIDTH];
      read_handle <= node_handle;
      read_length <= node_length;
      read_last <= node_last && !node_two;
      read_drain <= node_drain || drain_set;
      read_hold <= node_hold || (hold_set && node_group == hold_index);
      read_group <= node_group;
    end else begin
      read_drain <= read_drain || drain_set;
      read_hold <= read_hold || (hold_set && read_group == hold_index);
    end
  end

  // Squash the copies of a speculative head whose descriptor was dropped
  assign receiver_valid = read_valid && !(read_speculative && !speculation_ok);
  assign receiver_tag = read_tag;
  assign receiver_handle = read_handle;
  assign receiver_length = read_length;
  assign receiver_last = read_last;
  assign receiver_drain = read_drain;
  assign receiver_hold = read_hold;
  assign receiver_group = read_group;

  // Report marked lists
  assign walker_drain = |(context_valid & context_drain) || |(pending_valid & pending_drain)
                        || (node_valid && node_drain) || (second_valid && second_drain) || (read_valid && read_drain);
  assign walker_hold = |(context_valid & context_hold) || |(pending_valid & pending_hold)
                       || (node_valid && node_hold) || (second_valid && second_hold) || (read_valid && read_hold);

  assign lists_active = order_count;
  assign busy = order_count != 3'd0 || pending_count != 3'd0 || node_valid || second_valid || read_valid;

endmodule
