// Slice register access

module mre_slice_registers
  import mre_pkg::*;
  import mre_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Register port
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]    cfg_addr,
  input  logic [REG_DATA_WIDTH-1:0]    cfg_wdata,
  output logic                         cfg_ack,
  output logic [REG_DATA_WIDTH-1:0]    cfg_rdata,

  // Table accesses
  output logic                         group_request,
  output logic                         group_write,
  output logic [INDEX_WIDTH-1:0]       group_index,
  output logic [GROUP_ENTRY_WIDTH-1:0] group_data,
  input  logic                         group_grant,
  input  logic [GROUP_ENTRY_WIDTH-1:0] group_rdata,
  output logic                         window_request,
  output logic                         window_write,
  output logic [SLOT_WIDTH-1:0]        window_slot,
  output logic [WINDOW_WIDTH-1:0]      window_data,
  input  logic                         window_grant,
  input  logic [WINDOW_WIDTH-1:0]      window_rdata,
  output logic                         node_request,
  output logic                         node_write,
  output logic [NODE_ADDR_WIDTH-1:0]   node,
  output logic [NODE_WIDTH-1:0]        node_data,
  input  logic                         node_grant,
  input  logic [NODE_WIDTH-1:0]        node_rdata [4],
  output logic                         template_request,
  output logic                         template_write,
  output logic [7:0]                   template_index,
  output logic [TEMPLATE_WIDTH-1:0]    template_data,
  input  logic                         template_grant,
  input  logic [TEMPLATE_WIDTH-1:0]    template_rdata,

  // Slice state
  input  logic                         count_accepted,
  input  logic                         count_replayed,
  input  logic                         count_stale,
  input  logic                         count_disabled,
  input  logic                         count_copy,
  input  logic                         traffic_busy,
  input  logic                         drain_pending,
  input  logic                         hold_pending,
  input  logic [ORDER_BITS-1:0]        lists_active,
  output logic [7:0]                   quota,
  output logic                         drain_set,
  output logic                         hold_set,
  output logic [INDEX_WIDTH-1:0]       hold_group,
  output logic                         busy
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READ
  } state_t;

  state_t                     state;
  logic                       write;
  logic [CFG_ADDR_WIDTH-1:0]  address;
  logic [REG_DATA_WIDTH-1:0]  wdata;
  logic [REG_DATA_WIDTH-1:0]  staging [7];

  logic [REG_DATA_WIDTH-1:0]  accepted;
  logic [REG_DATA_WIDTH-1:0]  replayed;
  logic [REG_DATA_WIDTH-1:0]  stale;
  logic [REG_DATA_WIDTH-1:0]  disabled;
  logic [REG_DATA_WIDTH-1:0]  copies;

  logic                       is_template;
  logic                       is_node;
  logic                       is_window;
  logic                       is_group;
  logic                       is_register;
  logic                       last_word;
  logic [2:0]                 staging_word;
  logic                       table_access;
  logic                       granted;
  logic                       local_done;
  logic                       register_write;
  logic [REG_DATA_WIDTH-1:0]  local_rdata;
  logic [REG_DATA_WIDTH-1:0]  table_rdata;
  logic [NODE_WIDTH-1:0]      node_word;

  // Capture the request
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write <= cfg_write;
      address <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // Decode the address
  assign is_template = address[13:11] == 3'b000;
  assign is_node = address[13:11] == 3'b001;
  assign is_window = address[13:10] == 4'b0100;
  assign is_group = address[13:8] == 6'b010100;
  assign is_register = address >= SLICE_STATUS && address <= SLICE_CONFIG;

  always_comb begin
    if (is_template) begin
      last_word = address[2:0] == 3'd7;
    end else if (is_node) begin
      last_word = address[0];
    end else if (is_window) begin
      last_word = address[1:0] == 2'd3;
    end else begin
      last_word = 1'b1;
    end
  end

  // Reads and last-word writes go to the table, other writes to the staging register
  assign table_access = (is_template || is_node || is_window || is_group) && (!write || last_word);

  // Request the table
  assign group_request = state == ACCESS && table_access && is_group;
  assign window_request = state == ACCESS && table_access && is_window;
  assign node_request = state == ACCESS && table_access && is_node;
  assign template_request = state == ACCESS && table_access && is_template;
  assign group_write = write;
  assign window_write = write;
  assign node_write = write;
  assign template_write = write;
  assign granted = group_grant || window_grant || node_grant || template_grant;

  assign group_index = address[7:0];
  assign group_data = wdata;
  assign window_slot = address[9:2];
  assign window_data = {wdata, staging[2], staging[1], staging[0]};
  assign node = address[10:1];
  assign node_data = {wdata, staging[0]};
  assign template_index = address[10:3];
  assign template_data = {wdata, staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};

  // Mark lists for a group write and for DRAIN
  assign hold_set = group_grant && write;
  assign local_done = state == ACCESS && !table_access;
  assign register_write = local_done && write && is_register;
  assign drain_set = register_write && address == SLICE_DRAIN;

  // Step through the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (local_done || (granted && write)) begin
            state <= IDLE;
            cfg_ack <= 1'b1;
          end else if (granted) begin
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
          cfg_ack <= 1'b1;
        end
      endcase
    end
  end

  // Fill the staging register
  always_comb begin
    if (is_template) begin
      staging_word = address[2:0];
    end else if (is_node) begin
      staging_word = {2'd0, address[0]};
    end else begin
      staging_word = {1'b0, address[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (local_done && write && (is_template || is_node || is_window)) begin
      staging[staging_word] <= wdata;
    end
  end

  // Register values
  always_comb begin
    case (address)
      SLICE_STATUS: local_rdata = {25'd0, lists_active, 1'b0, hold_pending, drain_pending, traffic_busy};
      SLICE_DRAIN: local_rdata = {31'd0, drain_pending};
      SLICE_QUOTA: local_rdata = {24'd0, quota};
      SLICE_ACCEPTED: local_rdata = accepted;
      SLICE_REPLAYED: local_rdata = replayed;
      SLICE_STALE: local_rdata = stale;
      SLICE_DISABLED: local_rdata = disabled;
      SLICE_COPIES: local_rdata = copies;
      SLICE_CONFIG: local_rdata = 32'(ACTIVE_LISTS);
      default: local_rdata = '0;
    endcase
  end

  // Select the word that the table returned
  assign node_word = node_rdata[address[10:9]];
  always_comb begin
    if (is_template) begin
      table_rdata = template_rdata[address[2:0] * 32 +: 32];
    end else if (is_node) begin
      table_rdata = node_word[address[0] * 32 +: 32];
    end else if (is_window) begin
      table_rdata = window_rdata[address[1:0] * 32 +: 32];
    end else begin
      table_rdata = group_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (state == READ) begin
      cfg_rdata <= table_rdata;
    end else if (local_done && !write && is_register) begin
      cfg_rdata <= local_rdata;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Keep QUOTA, the counters and the hold group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota <= QUOTA_RESET;
      accepted <= '0;
      replayed <= '0;
      stale <= '0;
      disabled <= '0;
      copies <= '0;
      hold_group <= '0;
    end else begin
      if (register_write && address == SLICE_QUOTA) begin
        quota <= wdata[7:0];
      end
      if (register_write && address == SLICE_ACCEPTED) begin
        accepted <= wdata;
      end else if (count_accepted) begin
        accepted <= accepted + 32'd1;
      end
      if (register_write && address == SLICE_REPLAYED) begin
        replayed <= wdata;
      end else if (count_replayed) begin
        replayed <= replayed + 32'd1;
      end
      if (register_write && address == SLICE_STALE) begin
        stale <= wdata;
      end else if (count_stale) begin
        stale <= stale + 32'd1;
      end
      if (register_write && address == SLICE_DISABLED) begin
        disabled <= wdata;
      end else if (count_disabled) begin
        disabled <= disabled + 32'd1;
      end
      if (register_write && address == SLICE_COPIES) begin
        copies <= wdata;
      end else if (count_copy) begin
        copies <= copies + 32'd1;
      end
      if (hold_set) begin
        hold_group <= address[7:0];
      end
    end
  end

  assign busy = state != IDLE || cfg_ack;

endmodule
