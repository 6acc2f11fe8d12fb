// Scan port gates of the slice chains

`timescale 1ns / 1ps

module scan_port_tb;

  real period_ns = 0.833;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_ready;
  logic eg0_valid;
  logic [255:0] eg0_desc;
  logic eg1_valid;
  logic [255:0] eg1_desc;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  mre_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (1'b0),
    .in_desc  (256'd0),
    .in_ready (in_ready),
    .eg0_valid(eg0_valid),
    .eg0_desc (eg0_desc),
    .eg0_ready(1'b1),
    .eg1_valid(eg1_valid),
    .eg1_desc (eg1_desc),
    .eg1_ready(1'b1),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (1'b0),
    .reg_write(1'b0),
    .reg_addr (16'd0),
    .reg_wdata(32'd0),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int errors = 0;

  always #(period_ns / 2.0) clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  // Drive random scan inputs and compare the scan outputs at each edge
  // The chains are stitched in layout, so at RTL a slice chain's output is 0 and the spine's ports are tied to 0.
  // Every scan output must read 0 in both modes; a gate that passed a slice's output or its own enable would not.
  task automatic run_mode(input bit enable, input int cycles);
    scan_en = enable;
    test_mode = enable;
    repeat (cycles) begin
      @(negedge clk);
      scan_in = {$urandom(), $urandom()};
      @(posedge clk);
      #(period_ns * 0.1);
      if (scan_out !== '0) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH ERROR: scan_en %0d, scan_in %h gave scan_out %h", enable, scan_in, scan_out);
        end
      end
    end
  endtask

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Hold both resets, then release them
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    $display("scan port test: functional mode");
    run_mode(1'b0, 200);
    $display("scan port test: shift mode");
    run_mode(1'b1, 200);
    $display("scan port test: functional mode again");
    run_mode(1'b0, 50);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
