// Temperature sensor model

module tsensor (
  input  wire         CLK,
  input  wire         REQ,
  output logic [11:0] DATA,
  output logic        DONE,
  output logic        ALARM,
  inout  wire         VDD,
  inout  wire         VSS
);

  int edges_left = 0;

  initial begin
    DATA = 12'd0;
    DONE = 1'b0;
    ALARM = 1'b0;
  end

  // Start on REQ, finish after the fourth rising edge that follows
  always @(posedge CLK) begin
    if (REQ === 1'b1) begin
      edges_left <= 4;
      tsensor_stim_pkg::conversions++;
      DONE <= #(tsensor_stim_pkg::output_delay) 1'b0;
      DATA <= #(tsensor_stim_pkg::output_delay) 12'd0;
    end else if (edges_left > 1) begin
      edges_left <= edges_left - 1;
    end else if (edges_left == 1) begin
      edges_left <= 0;
      DATA <= #(tsensor_stim_pkg::output_delay) tsensor_stim_pkg::reading;
      DONE <= #(tsensor_stim_pkg::output_delay) 1'b1;
    end
  end

  // Follow the alarm level at once, as the pin is asynchronous
  always @(tsensor_stim_pkg::alarm) begin
    ALARM <= #(tsensor_stim_pkg::output_delay) tsensor_stim_pkg::alarm;
  end

endmodule
