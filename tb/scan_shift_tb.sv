// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, parities and cycle count traced from the netlist
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic pattern [CHAINS][SHIFT_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int failed_chains;

  // Shift clock at 100 MHz on every clock port
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  mre_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_desc('0),
    .in_ready(),
    .eg0_valid(),
    .eg0_desc(),
    .eg0_ready(1'b0),
    .eg1_valid(),
    .eg1_desc(),
    .eg1_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata()
  );
`else
  mre_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .wake(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_desc('0),
    .in_credit(),
    .out_valid(),
    .out_desc(),
    .out_credit(1'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .busy()
  );
`endif

  // Compare a chain output after a shift edge
  task automatic check_chain(int chain, int cycle);
    logic expected;
    if (cycle < CHAIN_LENGTH[chain]) return;
    expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain];
    checked[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknown[chain]++;
      errors[chain]++;
    end else if (scan_out[chain] !== expected) begin
      errors[chain]++;
    end
    if (scan_out[chain] !== expected && errors[chain] <= 3) begin
      $display("scan shift: chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
    end
  endtask

  initial begin
    // Draw a random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan shift: %0d chains, %0d shift cycles at 100 MHz", CHAINS, SHIFT_CYCLES);

    // Shift, checking on the falling edge and driving the next bit
    for (int cycle = 1; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain, cycle);
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: %0d cycles shifted", cycle);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d parity %0d checked %0d errors %0d unknown %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain], checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
    end
    $finish;
  end

endmodule
