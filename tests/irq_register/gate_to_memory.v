// irq comes from a logic gate whose output also reaches a memory's write data input: with the memory's
// LEF the check must find the gate and fail; without it the memory's pins can't be read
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
 wire irq_q;
 wire [1:0] read_data;

 BUFx4_ASAP7_75t_R clkbuf_0_lite_clk (.A(lite_clk),
    .Y(clknet_0_lite_clk));
 SDFHx1_ASAP7_75t_R \u_register_bank.irq_pending$_DFF_P_  (.CLK(clknet_0_lite_clk),
    .D(read_data[0]),
    .QN(irq_status_n),
    .SE(1'b0),
    .SI(1'b0));
 AND2x2_ASAP7_75t_R _0001_ (.A(lite_rst_n),
    .B(irq_status_n),
    .Y(irq_set));
 sample_ram u_macro (.clk(clk),
    .wd_in({read_data[1], irq_set}),
    .rd_out(read_data));
 BUFx4_ASAP7_75t_R output_buffer1 (.A(irq_set),
    .Y(irq_q));
 assign irq = irq_q;
endmodule
