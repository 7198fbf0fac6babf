module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // the kit has no mux cell, so an AO22 with an inverted select stands in
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(functional_clk),
    .A2(select_n),
    .B1(test_clk),
    .B2(select),
    .Y(clk_out)
  );

endmodule
