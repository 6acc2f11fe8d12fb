// Four-state reset check

`timescale 1ns/1ps

module mre_reset_tb;
  import mre_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      in_valid;
  logic [DESC_WIDTH-1:0]     in_desc;
  logic                      in_ready;
  logic                      eg0_valid;
  logic [COPY_WIDTH-1:0]     eg0_desc;
  logic                      eg0_ready;
  logic                      eg1_valid;
  logic [COPY_WIDTH-1:0]     eg1_desc;
  logic                      eg1_ready;
  logic                      reg_clk = 1'b0;
  logic                      reg_rst_n;
  logic                      reg_req;
  logic                      reg_write;
  logic [REG_ADDR_WIDTH-1:0] reg_addr;
  logic [REG_DATA_WIDTH-1:0] reg_wdata;
  logic                      reg_ack;
  logic [REG_DATA_WIDTH-1:0] reg_rdata;
  logic                      scan_en;
  logic                      test_mode;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  int                        errors = 0;
  int                        checked = 0;

  mre_top dut (.*);

  // Clocks
  always #0.4705 clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  // Check the control outputs at every core edge after the resets
  task automatic check_outputs(input string phase);
    if ($isunknown({in_ready, eg0_valid, eg1_valid})) begin
      $display("ERROR: %s: in_ready %b eg0_valid %b eg1_valid %b", phase, in_ready, eg0_valid, eg1_valid);
      errors++;
    end
    if ($isunknown(reg_ack)) begin
      $display("ERROR: %s: reg_ack %b", phase, reg_ack);
      errors++;
    end
    checked++;
  endtask

  initial begin
    // Drive every input from a known value, with the data buses left unknown
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_desc = 'x;
    eg0_ready = 1'b1;
    eg1_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Hold both resets for their minimum lengths
    $display("reset check: both resets asserted");
    repeat (32) @(posedge clk);
    repeat (8) @(posedge reg_clk);

    // Check outputs while in reset, once the reset pipelines have acted
    repeat (2) @(negedge clk);
    check_outputs("in reset");

    // Release both and check that no control output is unknown
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset check: released, checking 200 cycles");
    repeat (200) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // Read a spine register and check the handshake stays known
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = SPINE_STATUS;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
      end
      begin
        repeat (400) @(posedge clk);
        $display("ERROR: no reg_ack after reset");
        errors++;
      end
    join_any
    disable fork;
    if ($isunknown(reg_rdata)) begin
      $display("ERROR: reg_rdata %h", reg_rdata);
      errors++;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (50) begin
      @(negedge clk);
      check_outputs("after a register read");
    end

    $display("reset check: %0d checks, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("reset check failed");
    end
    $finish;
  end
endmodule
