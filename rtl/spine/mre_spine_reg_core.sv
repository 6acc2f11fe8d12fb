// Register access in the core

module mre_spine_reg_core
  import mre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      access_enable,

  input  logic                      request_level,
  input  logic                      hold_write,
  input  logic [REG_ADDR_WIDTH-1:0] hold_addr,
  input  logic [REG_DATA_WIDTH-1:0] hold_wdata,
  output logic                      busy_level,
  output logic                      done_level,
  output logic [REG_DATA_WIDTH-1:0] rdata,

  output logic [3:0]                cfg_wake,
  output logic [3:0]                cfg_req,
  output logic                      cfg_write,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [REG_DATA_WIDTH-1:0] cfg_wdata,
  input  logic [3:0]                cfg_ack,
  input  logic [REG_DATA_WIDTH-1:0] cfg_rdata [4],

  input  logic [3:0]                slice_busy,
  input  logic                      accepted,
  input  logic [1:0]                transferred,
  input  logic [15:0]               sensor_status,
  output logic                      sensor_request,
  output logic                      alarm_clear
);

  typedef enum logic [2:0] {
    IDLE,
    TAKEN,
    WAKE,
    ISSUE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t                    state;
  logic                      request_seen;
  logic                      cmd_write;
  logic [REG_ADDR_WIDTH-1:0] cmd_addr;
  logic [REG_DATA_WIDTH-1:0] cmd_wdata;
  logic [REG_DATA_WIDTH-1:0] cmd_rdata;
  logic [1:0]                cmd_slice;
  logic                      slice_access;
  logic                      spine_access;
  logic                      group_write;
  logic                      probing;
  logic                      hold_seen;
  logic                      busy_q;
  logic                      done_q;
  logic [3:0]                wake_q;
  logic [3:0]                cfg_req_q;
  logic [3:0]                slice_busy_q;
  logic [REG_DATA_WIDTH-1:0] ingress_count;
  logic [REG_DATA_WIDTH-1:0] egress_count;
  logic [REG_DATA_WIDTH-1:0] spine_rdata;
  logic                      spine_write;
  logic                      write_ingress_count;
  logic                      write_egress_count;
  logic [1:0]                egress_increment;
  logic                      command_load;
  logic                      rdata_load;
  logic                      ingress_count_load;
  logic                      egress_count_load;
  logic                      command_clk;
  logic                      rdata_clk;
  logic                      ingress_count_clk;
  logic                      egress_count_clk;

  // Take the request level into clk
  mre_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request_level),
    .q    (request_seen)
  );

  // Decode the taken address
  assign cmd_slice = cmd_addr[15:14];
  assign slice_access = cmd_addr[13:12] != 2'b11;
  assign spine_access = cmd_addr[15:12] == 4'h3;
  assign group_write = cmd_write && cmd_addr[13:8] == 6'b010100;
  assign spine_write = state == TAKEN && !slice_access && spine_access && cmd_write;
  assign write_ingress_count = spine_write && cmd_addr == SPINE_INGRESS_COUNT;
  assign write_egress_count = spine_write && cmd_addr == SPINE_EGRESS_COUNT;
  assign sensor_request = spine_write && cmd_addr == SPINE_SENSOR_CONTROL && cmd_wdata[0];
  assign alarm_clear = spine_write && cmd_addr == SPINE_ALARM_CLEAR && cmd_wdata[0];

  // Read spine registers
  always_comb begin
    spine_rdata = '0;
    if (spine_access) begin
      case (cmd_addr)
        SPINE_STATUS:         spine_rdata = {28'd0, slice_busy_q};
        SPINE_SENSOR_CONTROL: spine_rdata = {31'd0, sensor_status[13]};
        SPINE_SENSOR_STATUS:  spine_rdata = {16'd0, sensor_status};
        SPINE_INGRESS_COUNT:  spine_rdata = ingress_count;
        SPINE_EGRESS_COUNT:   spine_rdata = egress_count;
        default:              spine_rdata = '0;
      endcase
    end
  end

  // A group-entry write is taken only once its slice has no group hold pending: the slice's STATUS is read first,
  // again while bit 2 shows a hold, and the write is dropped unseen if the request falls meanwhile (a register-port
  // reset). Only this core issues group writes, so no hold can start between that read and the write.
  assign hold_seen = cfg_rdata[cmd_slice][2];

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      wake_q <= 4'd0;
      cfg_req_q <= 4'd0;
      probing <= 1'b0;
    end else begin
      cfg_req_q <= 4'd0;
      case (state)
        IDLE: begin
          if (request_seen && access_enable) begin
            busy_q <= 1'b1;
            state <= TAKEN;
          end
        end
        TAKEN: begin
          if (slice_access) begin
            wake_q[cmd_slice] <= 1'b1;
            probing <= group_write;
            state <= WAKE;
          end else begin
            done_q <= 1'b1;
            state <= DONE;
          end
        end
        WAKE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          cfg_req_q[cmd_slice] <= 1'b1;
          state <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (cfg_ack[cmd_slice]) begin
            if (!probing) begin
              wake_q <= 4'd0;
              done_q <= 1'b1;
              state <= DONE;
            end else if (!hold_seen) begin
              probing <= 1'b0;
              state <= ISSUE;
            end else if (!request_seen) begin
              wake_q <= 4'd0;
              busy_q <= 1'b0;
              probing <= 1'b0;
              state <= IDLE;
            end else begin
              state <= ISSUE;
            end
          end
        end
        DONE: begin
          if (!request_seen) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request (qualified by the synchronised level)
  assign command_load = state == IDLE && request_seen && access_enable;

  mre_clock_gate u_clock_gate_command (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_write <= hold_write;
    cmd_addr <= hold_addr;
    cmd_wdata <= hold_wdata;
  end

  // Read data, held until the next access
  assign rdata_load = (state == TAKEN && !slice_access) || (state == WAIT_ACK && cfg_ack[cmd_slice]);

  mre_clock_gate u_clock_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cmd_write) begin
      cmd_rdata <= '0;
    end else if (state == TAKEN) begin
      cmd_rdata <= spine_rdata;
    end else begin
      cmd_rdata <= cfg_rdata[cmd_slice];
    end
  end

  // Spine counters
  // Each counter's gate is open in reset, because its synchronous reset acts through the gated clock.
  assign egress_increment = {1'b0, transferred[0]} + {1'b0, transferred[1]};
  assign ingress_count_load = !rst_n || write_ingress_count || accepted;
  assign egress_count_load = !rst_n || write_egress_count || egress_increment != 2'd0;

  mre_clock_gate u_clock_gate_ingress_count (
    .clk         (clk),
    .enable      (ingress_count_load),
    .test_enable (scan_en),
    .gated_clk   (ingress_count_clk)
  );

  mre_clock_gate u_clock_gate_egress_count (
    .clk         (clk),
    .enable      (egress_count_load),
    .test_enable (scan_en),
    .gated_clk   (egress_count_clk)
  );

  always_ff @(posedge ingress_count_clk) begin
    if (!rst_n) begin
      ingress_count <= '0;
    end else if (write_ingress_count) begin
      ingress_count <= cmd_wdata;
    end else begin
      ingress_count <= ingress_count + 32'd1;
    end
  end

  always_ff @(posedge egress_count_clk) begin
    if (!rst_n) begin
      egress_count <= '0;
    end else if (write_egress_count) begin
      egress_count <= cmd_wdata;
    end else begin
      egress_count <= egress_count + 32'(egress_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy_q <= 4'd0;
    end else begin
      slice_busy_q <= slice_busy;
    end
  end

  assign busy_level = busy_q;
  assign done_level = done_q;
  assign rdata = cmd_rdata;
  assign cfg_wake = wake_q;
  assign cfg_req = cfg_req_q;
  assign cfg_write = cmd_write && !probing;
  assign cfg_addr = probing ? SLICE_STATUS : cmd_addr[CFG_ADDR_WIDTH-1:0];
  assign cfg_wdata = cmd_wdata;

endmodule
