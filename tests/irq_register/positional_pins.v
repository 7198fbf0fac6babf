module zstd_decoder (irq,
    lite_clk);
 output irq;
 input lite_clk;

 wire irq_status_n;

 DFFHQNx1_ASAP7_75t_R \u_register_bank.irq_pending$_DFF_P_  (lite_clk, 1'b0, irq_status_n);
 BUFx4_ASAP7_75t_R output_buffer1 (.A(irq_status_n),
    .Y(irq));
endmodule
