module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass
  // Kit cells keep the bypass apart from the synchronizer. Synthesis otherwise merges it with the asynchronous
  // clear into an AND of the raw pin and stage2, and the raw reset then reaches the logic in functional mode.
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
