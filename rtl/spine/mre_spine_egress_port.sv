// Egress port register

module mre_spine_egress_port
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            load_slice,
  input  logic [COPY_WIDTH-1:0] load_desc,
  output logic                  space,
  output logic                  space_next,
  output logic [3:0]            holds,
  output logic [3:0]            main_slice,

  output logic                  eg_valid,
  output logic [COPY_WIDTH-1:0] eg_desc,
  input  logic                  eg_ready,
  output logic                  transferred
);

  logic                  load;
  logic                  main_valid;
  logic [COPY_WIDTH-1:0] main_desc;
  logic                  skid_valid;
  logic [3:0]            skid_slice;
  logic [COPY_WIDTH-1:0] skid_desc;
  logic                  move;
  logic                  transferred_q;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_clk;
  logic                  skid_clk;

  // Slices are one-hot, and zero while a register is empty
  assign load = load_slice != 4'd0;

  // The raw ready only steers these two registers, so the arbiter sees a registered space flag
  assign move = !main_valid || eg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      transferred_q <= 1'b0;
    end else begin
      if (move) begin
        main_valid <= skid_valid || load;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
      transferred_q <= main_valid && eg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_slice <= 4'd0;
      skid_slice <= 4'd0;
    end else if (move) begin
      main_slice <= skid_valid ? skid_slice : load_slice;
      skid_slice <= 4'd0;
    end else if (load) begin
      skid_slice <= load_slice;
    end
  end

  // Clock the copy registers only when they may load
  // The gates open on registered state and the arbiter's grant alone, because a gate's enable is due before its early
  // clock and the raw ready arrives too late for that. The ready then steers the registers as a data enable.
  assign main_load = skid_valid || load;
  assign skid_load = main_valid && load;

  mre_clock_gate u_clock_gate_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  mre_clock_gate u_clock_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (move) begin
      main_desc <= skid_valid ? skid_desc : load_desc;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!move) begin
      skid_desc <= load_desc;
    end
  end

  // Report slices with a copy still waiting here
  assign holds = main_slice | skid_slice;

  assign space = !skid_valid;

  // Give the space flag that the next edge will register
  assign space_next = !rst_n || move || (!load && !skid_valid);

  assign eg_valid = main_valid;
  assign eg_desc = main_desc;
  assign transferred = transferred_q;

endmodule
