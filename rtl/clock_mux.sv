// Static clock select built from ASAP7 cells
module clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_function;

  // The library has no mux cell. The select is static in each mode, so an
  // AND-OR cell needs no glitch protection.
  INVx2_ASAP7_75t_R select_inverter (
    .A(select_test),
    .Y(select_function)
  );

  AO22x2_ASAP7_75t_R select_cell (
    .A1(clk_function),
    .A2(select_function),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
