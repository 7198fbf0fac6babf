module sram_128x64_1r1w (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // each port is clocked only in the cycles in which it is used
  clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Scan shift opens the gates, so the enables are held low there to keep the contents.
  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable && !scan_en),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write_enable && !scan_en),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

  // the model returns the old word on a read of the word being written, but the macro is undefined there.
  // case equality keeps the unknown enables before reset from failing it.
  read_during_write: assert property (@(posedge clk)
    !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));

endmodule
