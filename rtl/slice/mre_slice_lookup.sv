// Group and window lookup

module mre_slice_lookup
  import mre_pkg::*;
  import mre_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Ingress queue head
  input  logic                         queue_valid,
  input  logic [SDESC_WIDTH-1:0]       queue_desc,
  output logic                         issue,

  // Group table port
  output logic                         group_ce,
  output logic                         group_we,
  output logic [INDEX_WIDTH-1:0]       group_addr,
  output logic [GROUP_ENTRY_WIDTH-1:0] group_wdata,
  input  logic [GROUP_ENTRY_WIDTH-1:0] group_rdata,

  // Window port
  output logic                         window_ce,
  output logic                         window_we,
  output logic [SLOT_WIDTH-1:0]        window_addr,
  output logic [WINDOW_WIDTH-1:0]      window_wdata,
  input  logic [WINDOW_WIDTH-1:0]      window_rdata,

  // Register access
  input  logic                         cfg_group_request,
  input  logic                         cfg_group_write,
  input  logic [INDEX_WIDTH-1:0]       cfg_group_index,
  input  logic [GROUP_ENTRY_WIDTH-1:0] cfg_group_data,
  output logic                         cfg_group_grant,
  input  logic                         cfg_window_request,
  input  logic                         cfg_window_write,
  input  logic [SLOT_WIDTH-1:0]        cfg_window_slot,
  input  logic [WINDOW_WIDTH-1:0]      cfg_window_data,
  output logic                         cfg_window_grant,

  // Walker
  input  logic [2:0]                   pending_count,
  input  logic                         hold_pending,
  input  logic                         drain_set,
  input  logic                         hold_set,
  input  logic                         speculate,
  input  logic [NODE_ADDR_WIDTH-1:0]   head_next,
  output logic                         probe_valid,
  output logic [INDEX_WIDTH-1:0]       probe_index,
  output logic [HANDLE_WIDTH-1:0]      probe_handle,
  output logic [LENGTH_WIDTH-1:0]      probe_length,
  output logic                         list_valid,
  output logic [INDEX_WIDTH-1:0]       list_index,
  output logic [NODE_ADDR_WIDTH-1:0]   list_pointer,
  output logic [COUNT_WIDTH-1:0]       list_count,
  output logic [HANDLE_WIDTH-1:0]      list_handle,
  output logic [LENGTH_WIDTH-1:0]      list_length,
  output logic                         list_started,
  output logic                         list_drain,
  output logic                         list_hold,
  output logic                         speculation_ok,

  // Counter events
  output logic                         count_accepted,
  output logic                         count_replayed,
  output logic                         count_stale,
  output logic                         count_disabled,

  output logic                         busy
);

  // Probe stage, group and window read in flight
  logic                      probe_bypass;
  logic [SLOT_WIDTH-1:0]     probe_slot;
  logic [SEQ_WIDTH-1:0]      probe_sequence;

  // Check stage
  logic                      check_valid;
  logic                      check_speculative;
  logic [INDEX_WIDTH-1:0]    check_index;
  logic [SLOT_WIDTH-1:0]     check_slot;
  logic [SEQ_WIDTH-1:0]      check_sequence;
  logic [HANDLE_WIDTH-1:0]   check_handle;
  logic [LENGTH_WIDTH-1:0]   check_length;
  logic [WINDOW_WIDTH-1:0]   check_window;
  logic [GROUP_ENTRY_WIDTH-1:0] check_group;

  // Verdict stage, which is also the window write of the descriptor
  logic                      verdict_valid;
  logic                      verdict_update;

  logic                      write_slot;
  logic                      fresh;
  logic                      replayed;
  logic                      stale;
  logic [WINDOW_WIDTH-1:0]   window_next;
  logic                      enabled;
  logic [COUNT_WIDTH-1:0]    check_count;
  logic                      accept;
  logic                      update_now;
  logic                      cfg_window_commit;
  logic [2:0]                in_flight;
  logic                      room;
  logic                      issue_blocked;
  logic                      lookup_empty;

  // Alternate the window port between read and write slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // Issue one descriptor in a read slot
  assign in_flight = {2'd0, probe_valid} + {2'd0, check_valid} + {2'd0, verdict_valid};
  assign room = ({1'b0, pending_count} + {1'b0, in_flight}) < 4'(PENDING_DEPTH);

  // A window write holds back only an issue whose update could take the next write slot, and a
  // group write held back by an earlier hold lets traffic run until the hold ends
  assign issue_blocked = (cfg_window_request && (!cfg_window_write || check_valid))
                         || (cfg_group_request && !(cfg_group_write && hold_pending));
  assign issue = queue_valid && !write_slot && room && !issue_blocked;

  // Grant register accesses
  assign lookup_empty = !probe_valid && !check_valid && !verdict_valid;
  assign cfg_group_grant = cfg_group_request && (!cfg_group_write || (lookup_empty && !hold_pending));
  assign cfg_window_grant = cfg_window_request && (cfg_window_write ? (write_slot && !verdict_update) : !write_slot);
  assign cfg_window_commit = cfg_window_grant && cfg_window_write;

  // Drive the group table
  assign group_ce = issue || cfg_group_grant;
  assign group_we = cfg_group_grant && cfg_group_write;
  assign group_addr = cfg_group_grant ? cfg_group_index : queue_desc[SDESC_INDEX_LSB +: INDEX_WIDTH];
  assign group_wdata = cfg_group_data;

  // Drive the window
  // The check stage keeps its descriptor for two cycles, because issues are two cycles apart, so the
  // update is formed from it again in the write slot instead of being registered.
  assign window_ce = issue || verdict_update || cfg_window_grant;
  assign window_we = verdict_update || cfg_window_commit;
  assign window_wdata = verdict_update ? window_next : cfg_window_data;
  always_comb begin
    if (verdict_update) begin
      window_addr = check_slot;
    end else if (issue) begin
      window_addr = queue_desc[SDESC_SLOT_LSB +: SLOT_WIDTH];
    end else begin
      window_addr = cfg_window_slot;
    end
  end

  // Capture the issued descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_bypass <= 1'b0;
    end else begin
      probe_valid <= issue;
      probe_bypass <= issue && update_now && (check_slot == queue_desc[SDESC_SLOT_LSB +: SLOT_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      probe_index <= queue_desc[SDESC_INDEX_LSB +: INDEX_WIDTH];
      probe_slot <= queue_desc[SDESC_SLOT_LSB +: SLOT_WIDTH];
      probe_sequence <= queue_desc[SDESC_SEQ_LSB +: SEQ_WIDTH];
      probe_handle <= queue_desc[SDESC_HANDLE_LSB +: HANDLE_WIDTH];
      probe_length <= queue_desc[SDESC_LENGTH_LSB +: LENGTH_WIDTH];
    end
  end

  // Register the group entry and the newest window word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_speculative <= 1'b0;
    end else begin
      check_valid <= probe_valid;
      check_speculative <= speculate;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid) begin
      check_index <= probe_index;
      check_slot <= probe_slot;
      check_sequence <= probe_sequence;
      check_handle <= probe_handle;
      check_length <= probe_length;
      check_group <= group_rdata;
      if (cfg_window_commit && cfg_window_slot == probe_slot) begin
        check_window <= cfg_window_data;
      end else if (probe_bypass) begin
        check_window <= window_next;
      end else begin
        check_window <= window_rdata;
      end
    end
  end

  // Check the sequence number
  mre_slice_window_check u_window_check (
    .sequence_number (check_sequence),
    .window          (check_window),
    .fresh           (fresh),
    .replayed        (replayed),
    .stale           (stale),
    .window_next     (window_next)
  );

  assign enabled = check_group[GROUP_ENABLE_BIT];
  assign check_count = check_group[GROUP_COUNT_LSB +: COUNT_WIDTH];
  assign accept = check_valid && enabled && fresh;
  assign update_now = accept;

  // Register the verdict and the list it starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_update <= 1'b0;
      list_valid <= 1'b0;
      count_accepted <= 1'b0;
      count_replayed <= 1'b0;
      count_stale <= 1'b0;
      count_disabled <= 1'b0;
      speculation_ok <= 1'b0;
    end else begin
      verdict_valid <= check_valid;
      verdict_update <= update_now;
      if (check_speculative) begin
        list_valid <= accept && check_count > 12'd2;
      end else begin
        list_valid <= accept && check_count != 12'd0;
      end
      count_accepted <= accept;
      count_replayed <= check_valid && enabled && replayed;
      count_stale <= check_valid && enabled && stale;
      count_disabled <= check_valid && !enabled;
      if (check_valid && check_speculative) begin
        speculation_ok <= accept && check_count != 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      list_index <= check_index;
      list_handle <= check_handle;
      list_length <= check_length;
      list_started <= check_speculative;
      list_drain <= drain_set;
      list_hold <= hold_set && check_index == cfg_group_index;
      if (check_speculative) begin
        list_pointer <= head_next;
        list_count <= check_count - 12'd2;
      end else begin
        list_pointer <= check_group[GROUP_HEAD_LSB +: NODE_ADDR_WIDTH];
        list_count <= check_count;
      end
    end
  end

  assign busy = probe_valid || check_valid || verdict_valid;

endmodule
