// Clock mux

module mre_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Use kit cells so that the generated clock has a fixed pin (u_mux/Y)
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(select_test),
    .A2(clk_test),
    .B1(select_functional),
    .B2(clk_functional),
    .Y (clk_out)
  );

endmodule
