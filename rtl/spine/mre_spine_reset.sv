// Core reset distribution

module mre_spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic       port_enable,
  output logic       ingress_rst_n,
  output logic       return_rst_n,
  output logic       egress_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       slices_ready
);

  logic       core_rst_n_sync;
  logic [3:0] slice_reset_stage1;
  logic [3:0] slice_reset_stage2;
  logic       slices_ready_q;
  logic       ingress_reset_q;
  logic       return_reset_q;
  logic       egress_reset_q;

  mre_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  // Keep the port gating off the loaded reset net
  mre_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(port_enable)
  );

  // Carry the reset to each slice through two stages, one for each half of the wire
  always_ff @(posedge clk) begin
    slice_reset_stage1 <= {4{core_rst_n_sync}};
    slice_reset_stage2 <= slice_reset_stage1;
  end

  // Give the wide data path blocks their own reset register to keep the fan-out of the synchroniser small
  always_ff @(posedge clk) begin
    ingress_reset_q <= core_rst_n_sync;
    return_reset_q <= core_rst_n_sync;
    egress_reset_q <= core_rst_n_sync;
  end

  // Report the slices out of reset once each has seen a clock edge with its reset high
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      slices_ready_q <= 1'b0;
    end else begin
      slices_ready_q <= &slice_reset_stage2;
    end
  end

  assign core_rst_n = core_rst_n_sync;
  assign slice_rst_n = slice_reset_stage2;
  assign ingress_rst_n = ingress_reset_q;
  assign return_rst_n = return_reset_q;
  assign egress_rst_n = egress_reset_q;
  assign slices_ready = slices_ready_q;

endmodule
