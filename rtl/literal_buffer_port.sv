module literal_buffer_port (
  input  logic clk,
  input  logic rst_n,
  input  logic block_start,

  input  logic [3:0] literal_write,
  input  logic [3:0][7:0] literal_address,
  input  logic [3:0][63:0] literal_data,
  output logic [3:0] literal_write_ready,

  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_grant,
  output logic read_valid,
  output logic [63:0] read_data,

  output logic sram_enable,
  output logic sram_write,
  output logic [7:0] sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data
);

  logic [1:0] winner;

  // decoder writes first, lowest index wins
  always_comb begin
    literal_write_ready = 4'd0;
    winner = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (literal_write[k]) begin
        winner = 2'(k);
      end
    end
    literal_write_ready[winner] = literal_write[winner];
  end

  assign read_grant = read_request && (literal_write == 4'd0);

  always_comb begin
    if (literal_write != 4'd0) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = literal_address[winner];
    end else begin
      sram_enable = read_request;
      sram_write = 1'b0;
      sram_address = read_address;
    end
  end

  assign sram_write_data = literal_data[winner];
  assign read_data = sram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
    end
  end

  // every word of a block is written at most once, because the buffer has no write mask
  logic [255:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      written <= '0;
    end else if (sram_write) begin
      written[sram_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !block_start && sram_write) begin
      assert (!written[sram_address]);
    end
  end

endmodule
