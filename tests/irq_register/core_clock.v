module zstd_decoder (clk,
    irq,
    lite_clk,
    lite_rst_n);
 input clk;
 output irq;
 input lite_clk;
 input lite_rst_n;

 wire clknet_0_clk;
 wire irq_set;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 AND2x2_ASAP7_75t_R _0001_ (.A(lite_rst_n),
    .B(lite_clk),
    .Y(irq_set));
 DFFHQNx1_ASAP7_75t_R \u_register_bank.irq_pending$_DFF_P_  (.CLK(clknet_0_clk),
    .D(irq_set),
    .QN(irq));
endmodule
