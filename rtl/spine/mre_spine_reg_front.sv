// Register port front end

module mre_spine_reg_front
  import mre_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      rst_n,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
  input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_WIDTH-1:0] reg_rdata,

  output logic                      request_level,
  output logic                      hold_write,
  output logic [REG_ADDR_WIDTH-1:0] hold_addr,
  output logic [REG_DATA_WIDTH-1:0] hold_wdata,
  input  logic                      core_busy_level,
  input  logic                      core_done_level,
  input  logic [REG_DATA_WIDTH-1:0] core_rdata
);

  logic                      core_busy;
  logic                      core_done;
  logic                      request_q;
  logic                      ack_q;
  logic [REG_DATA_WIDTH-1:0] rdata_q;
  logic                      start;
  logic                      finish;
  logic                      release_ack;

  // Take the core's levels into reg_clk
  // The busy level resets to busy, so that an access the core still handles after a reset of this side alone is waited for.
  mre_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (core_busy_level),
    .q    (core_busy)
  );

  mre_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk  (reg_clk),
    .rst_n(1'b1),
    .d    (core_done_level),
    .q    (core_done)
  );

  // Start only when idle and the core is seen idle
  assign start = reg_req && !request_q && !ack_q && !core_busy && !core_done;
  assign finish = request_q && core_done;
  assign release_ack = ack_q && !reg_req;

  // Hold the request for the core (no reset)
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Handshake levels
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (finish) begin
        ack_q <= 1'b1;
      end else if (release_ack) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Read data, qualified by the done level
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (finish) begin
      rdata_q <= hold_write ? '0 : core_rdata;
    end else if (release_ack) begin
      rdata_q <= '0;
    end
  end

  assign request_level = request_q;
  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
