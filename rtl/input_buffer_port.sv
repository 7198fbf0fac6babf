module input_buffer_port
  import zstd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_abort,

  input  logic [READERS-1:0] read_request,
  input  logic [READERS-1:0][7:0] read_address,
  output logic [READERS-1:0] read_grant,
  output logic [READERS-1:0] read_valid,
  output logic [63:0] read_data,
  output logic truncated,

  input  logic write_valid,
  output logic write_ready,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,

  input  logic [11:0] input_bytes,
  input  logic input_done,

  output logic buffer_enable,
  output logic buffer_write,
  output logic [7:0] buffer_address,
  output logic [63:0] buffer_write_data,
  input  logic [63:0] buffer_read_data
);

  // a word is readable once its first byte is in and it is full or the input has ended
  logic [READERS-1:0] word_written;
  logic [READERS-1:0] eligible;

  always_comb begin
    for (int i = 0; i < READERS; i++) begin
      word_written[i] = input_bytes[11:3] > {1'b0, read_address[i]}
                        || (input_bytes[11:3] == {1'b0, read_address[i]} && input_bytes[2:0] != 3'd0 && input_done);
      eligible[i] = read_request[i] && word_written[i];
    end
  end

  // lowest index first
  logic granted;

  always_comb begin
    granted = 1'b0;
    for (int i = 0; i < READERS; i++) begin
      read_grant[i] = eligible[i] && !granted;
      granted = granted || eligible[i];
    end
  end

  logic reading;
  logic [7:0] grant_address;

  always_comb begin
    grant_address = '0;
    for (int i = 0; i < READERS; i++) begin
      grant_address = grant_address | ({8{read_grant[i]}} & read_address[i]);
    end
  end

  assign reading = |eligible;
  assign write_ready = !reading;

  assign buffer_enable = reading || write_valid;
  assign buffer_write = !reading && write_valid;
  assign buffer_address = reading ? grant_address : write_address;
  assign buffer_write_data = write_data;
  assign read_data = buffer_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      read_valid <= '0;
      truncated <= 1'b0;
    end else begin
      read_valid <= read_grant;
      truncated <= input_done && |(read_request & ~word_written);
    end
  end

  always_comb begin
    if (rst_n) begin
      assert ((read_grant & (read_grant - 1'b1)) == '0);
    end
  end

endmodule
