module zstd_decoder (clk,
    irq,
    lite_clk,
    lite_rst_n);
 input clk;
 output irq;
 input lite_clk;
 input lite_rst_n;

 wire clknet_0_lite_clk;
 wire irq_set;
 wire irq_status_n;
 wire net1;
 wire irq_q;

 BUFx4_ASAP7_75t_R clkbuf_0_lite_clk (.A(lite_clk),
    .Y(clknet_0_lite_clk));
 AND2x2_ASAP7_75t_R _0001_ (.A(lite_rst_n),
    .B(clk),
    .Y(irq_set));
 SDFHx1_ASAP7_75t_R \u_register_bank.irq_pending$_DFF_P_  (.CLK(clknet_0_lite_clk),
    .D(irq_set),
    .QN(irq_status_n),
    .SE(1'b0),
    .SI(1'b0));
 HB1xp67_ASAP7_75t_R hold1 (.A(irq_status_n),
    .Y(net1));
 BUFx4_ASAP7_75t_R output_buffer1 (.A(net1),
    .Y(irq_q));
 assign irq = irq_q;
endmodule
