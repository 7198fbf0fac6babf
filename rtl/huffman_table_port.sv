module huffman_table_port (
  input  logic clk,
  input  logic rst_n,
  input  logic phase,

  input  logic builder_write,
  input  logic [7:0] builder_address,
  input  logic [127:0] builder_data,

  input  logic even_read,
  input  logic [7:0] even_address,
  input  logic even_busy,
  input  logic odd_read,
  input  logic [7:0] odd_address,
  input  logic odd_busy,
  output logic [127:0] read_data,

  output logic sram_enable,
  output logic sram_write,
  output logic [7:0] sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data
);

  always_comb begin
    if (builder_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = builder_address;
    end else if (phase) begin
      sram_enable = odd_read;
      sram_write = 1'b0;
      sram_address = odd_address;
    end else begin
      sram_enable = even_read;
      sram_write = 1'b0;
      sram_address = even_address;
    end
  end

  assign sram_write_data = builder_data;
  assign read_data = sram_read_data;

  // the builder owns the table only while both decoders are idle
  always_ff @(posedge clk) begin
    if (rst_n && builder_write) begin
      assert (!even_busy && !odd_busy);
    end
  end

endmodule
