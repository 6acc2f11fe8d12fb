// Replication slice

module mre_slice
  import mre_pkg::*;
  import mre_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      wake,

  input  logic                      in_valid,
  input  logic [SDESC_WIDTH-1:0]    in_desc,
  output logic                      in_credit,

  output logic                      out_valid,
  output logic [COPY_WIDTH-1:0]     out_desc,
  input  logic                      out_credit,

  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [REG_DATA_WIDTH-1:0] cfg_wdata,
  output logic                      cfg_ack,
  output logic [REG_DATA_WIDTH-1:0] cfg_rdata,

  output logic                      busy,

  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  logic                         gated_clk;
  logic                         clock_enable;

  logic                         queue_valid;
  logic [SDESC_WIDTH-1:0]       queue_desc;
  logic                         issue;

  logic                         group_ce;
  logic                         group_enable;
  logic                         group_we;
  logic [INDEX_WIDTH-1:0]       group_addr;
  logic [GROUP_ENTRY_WIDTH-1:0] group_wdata;
  logic [GROUP_ENTRY_WIDTH-1:0] group_rdata;
  logic                         window_ce;
  logic                         window_enable;
  logic                         window_we;
  logic [SLOT_WIDTH-1:0]        window_addr;
  logic [WINDOW_WIDTH-1:0]      window_wdata;
  logic [WINDOW_WIDTH-1:0]      window_rdata;
  logic [3:0]                   node_ce;
  logic [3:0]                   node_enable;
  logic [3:0]                   node_we;
  logic [7:0]                   node_addr;
  logic [NODE_WIDTH-1:0]        node_wdata;
  logic [NODE_WIDTH-1:0]        node_rdata [4];
  logic                         template_ce;
  logic                         template_enable;
  logic                         template_we;
  logic [7:0]                   template_addr;
  logic [TEMPLATE_WIDTH-1:0]    template_wdata;
  logic [TEMPLATE_WIDTH-1:0]    template_rdata;

  logic                         cfg_group_request;
  logic                         cfg_group_write;
  logic [INDEX_WIDTH-1:0]       cfg_group_index;
  logic [GROUP_ENTRY_WIDTH-1:0] cfg_group_data;
  logic                         cfg_group_grant;
  logic                         cfg_window_request;
  logic                         cfg_window_write;
  logic [SLOT_WIDTH-1:0]        cfg_window_slot;
  logic [WINDOW_WIDTH-1:0]      cfg_window_data;
  logic                         cfg_window_grant;
  logic                         cfg_node_request;
  logic                         cfg_node_write;
  logic [NODE_ADDR_WIDTH-1:0]   cfg_node;
  logic [NODE_WIDTH-1:0]        cfg_node_data;
  logic                         cfg_node_grant;
  logic                         cfg_template_request;
  logic                         cfg_template_write;
  logic [7:0]                   cfg_template_index;
  logic [TEMPLATE_WIDTH-1:0]    cfg_template_data;
  logic                         cfg_template_grant;

  logic [2:0]                   pending_count;
  logic                         speculate;
  logic [NODE_ADDR_WIDTH-1:0]   head_next;
  logic                         probe_valid;
  logic [INDEX_WIDTH-1:0]       probe_index;
  logic [HANDLE_WIDTH-1:0]      probe_handle;
  logic [LENGTH_WIDTH-1:0]      probe_length;
  logic                         list_valid;
  logic [INDEX_WIDTH-1:0]       list_index;
  logic [NODE_ADDR_WIDTH-1:0]   list_pointer;
  logic [COUNT_WIDTH-1:0]       list_count;
  logic [HANDLE_WIDTH-1:0]      list_handle;
  logic [LENGTH_WIDTH-1:0]      list_length;
  logic                         list_started;
  logic                         list_drain;
  logic                         list_hold;
  logic                         speculation_ok;

  logic                         receiver_valid;
  logic [TAG_WIDTH-1:0]         receiver_tag;
  logic [HANDLE_WIDTH-1:0]      receiver_handle;
  logic [LENGTH_WIDTH-1:0]      receiver_length;
  logic                         receiver_last;
  logic                         receiver_drain;
  logic                         receiver_hold;
  logic [INDEX_WIDTH-1:0]       receiver_group;
  logic [3:0]                   rewriter_reserved;

  logic                         count_accepted;
  logic                         count_replayed;
  logic                         count_stale;
  logic                         count_disabled;
  logic [7:0]                   quota;
  logic                         drain_set;
  logic                         hold_set;
  logic [INDEX_WIDTH-1:0]       hold_group;
  logic                         walker_drain;
  logic                         walker_hold;
  logic                         rewriter_drain;
  logic                         rewriter_hold;
  logic                         drain_pending;
  logic                         hold_pending;
  logic [ORDER_BITS-1:0]        lists_active;
  logic                         credits_owed;
  logic                         lookup_busy;
  logic                         walker_busy;
  logic                         rewriter_busy;
  logic                         registers_busy;
  logic                         traffic_busy;

  // Gate the slice clock
  assign clock_enable = wake || !rst_n || busy || credits_owed;

  mre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Ingress
  mre_slice_ingress u_ingress (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_credit  (in_credit),
    .pop        (issue),
    .head_valid (queue_valid),
    .head_desc  (queue_desc)
  );

  // Lookup
  mre_slice_lookup u_lookup (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .queue_valid        (queue_valid),
    .queue_desc         (queue_desc),
    .issue              (issue),
    .group_ce           (group_ce),
    .group_we           (group_we),
    .group_addr         (group_addr),
    .group_wdata        (group_wdata),
    .group_rdata        (group_rdata),
    .window_ce          (window_ce),
    .window_we          (window_we),
    .window_addr        (window_addr),
    .window_wdata       (window_wdata),
    .window_rdata       (window_rdata),
    .cfg_group_request  (cfg_group_request),
    .cfg_group_write    (cfg_group_write),
    .cfg_group_index    (cfg_group_index),
    .cfg_group_data     (cfg_group_data),
    .cfg_group_grant    (cfg_group_grant),
    .cfg_window_request (cfg_window_request),
    .cfg_window_write   (cfg_window_write),
    .cfg_window_slot    (cfg_window_slot),
    .cfg_window_data    (cfg_window_data),
    .cfg_window_grant   (cfg_window_grant),
    .pending_count      (pending_count),
    .hold_pending       (hold_pending),
    .drain_set          (drain_set),
    .hold_set           (hold_set),
    .speculate          (speculate),
    .head_next          (head_next),
    .probe_valid        (probe_valid),
    .probe_index        (probe_index),
    .probe_handle       (probe_handle),
    .probe_length       (probe_length),
    .list_valid         (list_valid),
    .list_index         (list_index),
    .list_pointer       (list_pointer),
    .list_count         (list_count),
    .list_handle        (list_handle),
    .list_length        (list_length),
    .list_started       (list_started),
    .list_drain         (list_drain),
    .list_hold          (list_hold),
    .speculation_ok     (speculation_ok),
    .count_accepted     (count_accepted),
    .count_replayed     (count_replayed),
    .count_stale        (count_stale),
    .count_disabled     (count_disabled),
    .busy               (lookup_busy)
  );

  // Walker
  mre_slice_walker u_walker (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .list_valid           (list_valid),
    .list_index           (list_index),
    .list_pointer         (list_pointer),
    .list_count           (list_count),
    .list_handle          (list_handle),
    .list_length          (list_length),
    .list_started         (list_started),
    .list_drain           (list_drain),
    .list_hold            (list_hold),
    .pending_count        (pending_count),
    .probe_valid          (probe_valid),
    .probe_index          (probe_index),
    .probe_handle         (probe_handle),
    .probe_length         (probe_length),
    .group_rdata          (group_rdata),
    .speculation_ok       (speculation_ok),
    .speculate            (speculate),
    .head_next            (head_next),
    .node_ce              (node_ce),
    .node_we              (node_we),
    .node_addr            (node_addr),
    .node_wdata           (node_wdata),
    .node_rdata           (node_rdata),
    .template_ce          (template_ce),
    .template_we          (template_we),
    .template_addr        (template_addr),
    .template_wdata       (template_wdata),
    .cfg_node_request     (cfg_node_request),
    .cfg_node_write       (cfg_node_write),
    .cfg_node             (cfg_node),
    .cfg_node_data        (cfg_node_data),
    .cfg_node_grant       (cfg_node_grant),
    .cfg_template_request (cfg_template_request),
    .cfg_template_write   (cfg_template_write),
    .cfg_template_index   (cfg_template_index),
    .cfg_template_data    (cfg_template_data),
    .cfg_template_grant   (cfg_template_grant),
    .quota                (quota),
    .drain_set            (drain_set),
    .hold_set             (hold_set),
    .hold_index           (cfg_group_index),
    .hold_group           (hold_group),
    .hold_pending         (hold_pending),
    .walker_drain         (walker_drain),
    .walker_hold          (walker_hold),
    .rewriter_reserved    (rewriter_reserved),
    .receiver_valid       (receiver_valid),
    .receiver_tag         (receiver_tag),
    .receiver_handle      (receiver_handle),
    .receiver_length      (receiver_length),
    .receiver_last        (receiver_last),
    .receiver_drain       (receiver_drain),
    .receiver_hold        (receiver_hold),
    .receiver_group       (receiver_group),
    .lists_active         (lists_active),
    .busy                 (walker_busy)
  );

  // Rewriter
  mre_slice_rewriter u_rewriter (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .receiver_valid  (receiver_valid),
    .receiver_tag    (receiver_tag),
    .receiver_handle (receiver_handle),
    .receiver_length (receiver_length),
    .receiver_last   (receiver_last),
    .receiver_drain  (receiver_drain),
    .receiver_hold   (receiver_hold),
    .receiver_group  (receiver_group),
    .template_rdata  (template_rdata),
    .out_valid       (out_valid),
    .out_desc        (out_desc),
    .out_credit      (out_credit),
    .drain_set       (drain_set),
    .hold_set        (hold_set),
    .hold_index      (cfg_group_index),
    .rewriter_drain  (rewriter_drain),
    .rewriter_hold   (rewriter_hold),
    .reserved        (rewriter_reserved),
    .credits_owed    (credits_owed),
    .busy            (rewriter_busy)
  );

  // Registers
  mre_slice_registers u_registers (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .group_request    (cfg_group_request),
    .group_write      (cfg_group_write),
    .group_index      (cfg_group_index),
    .group_data       (cfg_group_data),
    .group_grant      (cfg_group_grant),
    .group_rdata      (group_rdata),
    .window_request   (cfg_window_request),
    .window_write     (cfg_window_write),
    .window_slot      (cfg_window_slot),
    .window_data      (cfg_window_data),
    .window_grant     (cfg_window_grant),
    .window_rdata     (window_rdata),
    .node_request     (cfg_node_request),
    .node_write       (cfg_node_write),
    .node             (cfg_node),
    .node_data        (cfg_node_data),
    .node_grant       (cfg_node_grant),
    .node_rdata       (node_rdata),
    .template_request (cfg_template_request),
    .template_write   (cfg_template_write),
    .template_index   (cfg_template_index),
    .template_data    (cfg_template_data),
    .template_grant   (cfg_template_grant),
    .template_rdata   (template_rdata),
    .count_accepted   (count_accepted),
    .count_replayed   (count_replayed),
    .count_stale      (count_stale),
    .count_disabled   (count_disabled),
    .count_copy       (out_valid),
    .traffic_busy     (traffic_busy),
    .drain_pending    (drain_pending),
    .hold_pending     (hold_pending),
    .lists_active     (lists_active),
    .quota            (quota),
    .drain_set        (drain_set),
    .hold_set         (hold_set),
    .hold_group       (hold_group),
    .busy             (registers_busy)
  );

  assign drain_pending = walker_drain || rewriter_drain;
  assign hold_pending = walker_hold || rewriter_hold;

  // Report work, the register access itself is left out of STATUS
  assign traffic_busy = queue_valid || lookup_busy || walker_busy || rewriter_busy || in_credit;
  assign busy = traffic_busy || registers_busy;

  // Keep every SRAM idle in reset, so that an access or window update cut short by it never writes
  assign group_enable = group_ce && rst_n;
  assign window_enable = window_ce && rst_n;
  assign node_enable = node_ce & {4{rst_n}};
  assign template_enable = template_ce && rst_n;

  // Group table and window
  mre_sram_256x32 u_group_table (
    .clk   (gated_clk),
    .ce    (group_enable),
    .we    (group_we),
    .addr  (group_addr),
    .wdata (group_wdata),
    .rdata (group_rdata)
  );

  mre_sram_256x128 u_window (
    .clk   (gated_clk),
    .ce    (window_enable),
    .we    (window_we),
    .addr  (window_addr),
    .wdata (window_wdata),
    .rdata (window_rdata)
  );

  // Node banks
  mre_sram_256x64 u_node_bank0 (
    .clk   (gated_clk),
    .ce    (node_enable[0]),
    .we    (node_we[0]),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata[0])
  );

  mre_sram_256x64 u_node_bank1 (
    .clk   (gated_clk),
    .ce    (node_enable[1]),
    .we    (node_we[1]),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata[1])
  );

  mre_sram_256x64 u_node_bank2 (
    .clk   (gated_clk),
    .ce    (node_enable[2]),
    .we    (node_we[2]),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata[2])
  );

  mre_sram_256x64 u_node_bank3 (
    .clk   (gated_clk),
    .ce    (node_enable[3]),
    .we    (node_we[3]),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata[3])
  );

  // Templates, bits 127:0 and 255:128
  mre_sram_256x128 u_template0 (
    .clk   (gated_clk),
    .ce    (template_enable),
    .we    (template_we),
    .addr  (template_addr),
    .wdata (template_wdata[127:0]),
    .rdata (template_rdata[127:0])
  );

  mre_sram_256x128 u_template1 (
    .clk   (gated_clk),
    .ce    (template_enable),
    .we    (template_we),
    .addr  (template_addr),
    .wdata (template_wdata[255:128]),
    .rdata (template_rdata[255:128])
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
