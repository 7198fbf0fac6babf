module zstd_decoder (clk,
    irq,
    lite_clk,
    lite_rst_n);
 input clk;
 output irq;
 input lite_clk;
 input lite_rst_n;

 wire net1;
 wire net2;

 INVx1_ASAP7_75t_R loop1 (.A(net2),
    .Y(net1));
 INVx1_ASAP7_75t_R loop2 (.A(net1),
    .Y(net2));
 BUFx4_ASAP7_75t_R output_buffer1 (.A(net1),
    .Y(irq));
endmodule
