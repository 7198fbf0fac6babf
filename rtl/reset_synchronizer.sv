module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  // Assertion is synchronized as well as release, so the reset reaches the logic and the port handshakes
  // only at a clock edge and every path from this output is timed like any other.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // scan bypass
  // Kit cells keep the bypass apart from the synchronizer, so that synthesis cannot merge the raw pin into
  // the functional path.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(stage2),
    .A2(test_mode_n),
    .B1(async_rst_n),
    .B2(test_mode),
    .Y(sync_rst_n)
  );

endmodule
