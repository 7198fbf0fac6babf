module sram_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_clk;

  // the memory is clocked only in the cycles in which it is read or written
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // Scan shift opens the gate, so the enable is held low there to keep the contents.
  fakeram_256x64 u_macro (
    .clk(memory_clk),
    .ce_in(enable && !scan_en),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
