module register_bank
  import zstd_pkg::*;
(
  input  logic lite_clk,
  input  logic lite_rst_n,
  input  logic port_enable,

  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic irq,

  input  logic core_busy,
  input  logic frame_end_event,
  input  logic [3:0] frame_error_code,
  input  logic [15:0] frame_in_bytes,
  input  logic [11:0] frame_out_bytes,
  input  logic [15:0] frame_latency,
  input  logic [15:0] frame_huffman_cycles,
  input  logic [15:0] frame_stream0_cycles,
  input  logic [15:0] frame_sequence_cycles,
  output logic control_enable,
  output logic abort_command
);

  localparam logic [31:0] IDENTIFIER = 32'h5A44_0101;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // word indexes of the register map
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CONTROL = 10'h001;
  localparam logic [9:0] INDEX_COMMAND = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_LAST_ERROR = 10'h004;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h005;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] INDEX_FRAME_COUNT = 10'h008;
  localparam logic [9:0] INDEX_ERROR_COUNT = 10'h009;
  localparam logic [9:0] INDEX_BYTES_IN = 10'h00A;
  localparam logic [9:0] INDEX_BYTES_OUT = 10'h00B;
  localparam logic [9:0] INDEX_LAST_LATENCY = 10'h00C;
  localparam logic [9:0] INDEX_HUFFMAN_CYCLES = 10'h00D;
  localparam logic [9:0] INDEX_STREAM0_CYCLES = 10'h00E;
  localparam logic [9:0] INDEX_SEQUENCE_CYCLES = 10'h00F;

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [3:0] last_error;
  logic [31:0] frame_count;
  logic [31:0] error_count;
  logic [31:0] bytes_in;
  logic [31:0] bytes_out;
  logic [15:0] last_latency;
  logic [15:0] huffman_cycles;
  logic [15:0] stream0_cycles;
  logic [15:0] sequence_cycles;

  // write address and data channels
  logic address_held;
  logic [9:0] held_index;
  logic data_held;
  logic [31:0] held_data;
  logic [3:0] held_strobe;
  logic response_pending;

  assign s_axil_awready = port_enable && !address_held && !response_pending;
  assign s_axil_wready = port_enable && !data_held && !response_pending;
  assign s_axil_bvalid = port_enable && response_pending;

  logic address_taken;
  logic data_taken;
  logic write_fire;
  logic [9:0] write_index;
  logic [31:0] write_data;
  logic [3:0] write_strobe;

  assign address_taken = s_axil_awvalid && s_axil_awready;
  assign data_taken = s_axil_wvalid && s_axil_wready;
  assign write_fire = (address_held || address_taken) && (data_held || data_taken);
  assign write_index = address_held ? held_index : s_axil_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (write_fire) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        response_pending <= 1'b1;
      end else begin
        if (address_taken) begin
          address_held <= 1'b1;
        end
        if (data_taken) begin
          data_held <= 1'b1;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          response_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (address_taken) begin
      held_index <= s_axil_awaddr[11:2];
    end
    if (data_taken) begin
      held_data <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  // address decode
  function automatic logic mapped(input logic [9:0] index);
    return index <= INDEX_SEQUENCE_CYCLES && index != 10'h007;
  endfunction

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_bresp <= RESPONSE_OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= mapped(write_index) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // byte strobes applied to a 32-bit register
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  logic write_control;
  logic write_command;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_frame_count;
  logic write_error_count;
  logic write_bytes_in;
  logic write_bytes_out;

  assign write_control = write_fire && write_index == INDEX_CONTROL && write_strobe[0];
  assign write_command = write_fire && write_index == INDEX_COMMAND && write_strobe[0];
  assign write_irq_status = write_fire && write_index == INDEX_IRQ_STATUS && write_strobe[0];
  assign write_irq_enable = write_fire && write_index == INDEX_IRQ_ENABLE && write_strobe[0];
  assign write_frame_count = write_fire && write_index == INDEX_FRAME_COUNT;
  assign write_error_count = write_fire && write_index == INDEX_ERROR_COUNT;
  assign write_bytes_in = write_fire && write_index == INDEX_BYTES_IN;
  assign write_bytes_out = write_fire && write_index == INDEX_BYTES_OUT;

  // control and commands
  logic clear_counters;

  assign clear_counters = write_command && write_data[1];

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      control_enable <= 1'b1;
      abort_command <= 1'b0;
    end else begin
      if (write_control) begin
        control_enable <= write_data[0];
      end
      abort_command <= write_command && write_data[0];
    end
  end

  // interrupt enables, with their next state named for the interrupt register
  logic [1:0] irq_enable_next;

  always_comb begin
    if (!lite_rst_n) begin
      irq_enable_next = 2'b00;
    end else if (write_irq_enable) begin
      irq_enable_next = write_data[1:0];
    end else begin
      irq_enable_next = irq_enable;
    end
  end

  always_ff @(posedge lite_clk) begin
    irq_enable <= irq_enable_next;
  end

  // frame end events
  logic frame_good;
  logic frame_failed;

  assign frame_good = frame_end_event && frame_error_code == ERR_NONE;
  assign frame_failed = frame_end_event && frame_error_code != ERR_NONE;

  // a new event sets a status bit even when the same write clears it
  logic [1:0] irq_status_next;

  always_comb begin
    if (!lite_rst_n) begin
      irq_status_next = 2'b00;
    end else begin
      irq_status_next[0] = frame_good || (irq_status[0] && !(write_irq_status && write_data[0]));
      irq_status_next[1] = frame_failed || (irq_status[1] && !(write_irq_status && write_data[1]));
    end
  end

  always_ff @(posedge lite_clk) begin
    irq_status <= irq_status_next;
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      last_error <= 4'd0;
      last_latency <= 16'd0;
      huffman_cycles <= 16'd0;
      stream0_cycles <= 16'd0;
      sequence_cycles <= 16'd0;
    end else begin
      if (frame_failed) begin
        last_error <= frame_error_code;
      end
      if (frame_end_event) begin
        last_latency <= frame_latency;
        huffman_cycles <= frame_huffman_cycles;
        stream0_cycles <= frame_stream0_cycles;
        sequence_cycles <= frame_sequence_cycles;
      end
    end
  end

  // counters, where a write or clear wins over an increment
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n || clear_counters) begin
      frame_count <= 32'd0;
      error_count <= 32'd0;
      bytes_in <= 32'd0;
      bytes_out <= 32'd0;
    end else begin
      if (write_frame_count) begin
        frame_count <= merge(frame_count, write_data, write_strobe);
      end else if (frame_good) begin
        frame_count <= frame_count + 32'd1;
      end

      if (write_error_count) begin
        error_count <= merge(error_count, write_data, write_strobe);
      end else if (frame_failed) begin
        error_count <= error_count + 32'd1;
      end

      if (write_bytes_in) begin
        bytes_in <= merge(bytes_in, write_data, write_strobe);
      end else if (frame_end_event) begin
        bytes_in <= bytes_in + {16'd0, frame_in_bytes};
      end

      if (write_bytes_out) begin
        bytes_out <= merge(bytes_out, write_data, write_strobe);
      end else if (frame_good) begin
        bytes_out <= bytes_out + {20'd0, frame_out_bytes};
      end
    end
  end

  // The interrupt leaves the block from a register, so that it holds its level without a glitch when an
  // enable or status bit changes while another keeps it set. The register takes the next state of
  // |(irq_status & irq_enable) and the present port_enable: the next port_enable is the reset
  // synchronizer's first stage, which feeds nothing but the second. So irq has in every cycle the value of
  // port_enable && |(irq_status & irq_enable), but for the first cycle of a reset, where it falls one cycle
  // later. It holds the complement, so that the flop's inverting output drives the port through the output
  // buffer.
  logic irq_n;

  always_ff @(posedge lite_clk) begin
    irq_n <= !(port_enable && |(irq_status_next & irq_enable_next));
  end

  assign irq = !irq_n;

  // read channel
  logic read_pending;
  logic read_taken;
  logic [9:0] read_index;
  logic [31:0] read_value;

  assign s_axil_arready = port_enable && !read_pending;
  assign s_axil_rvalid = port_enable && read_pending;
  assign read_taken = s_axil_arvalid && s_axil_arready;
  assign read_index = s_axil_araddr[11:2];

  always_comb begin
    case (read_index)
      INDEX_ID: read_value = IDENTIFIER;
      INDEX_CONTROL: read_value = {31'd0, control_enable};
      INDEX_STATUS: read_value = {31'd0, core_busy};
      INDEX_LAST_ERROR: read_value = {28'd0, last_error};
      INDEX_IRQ_STATUS: read_value = {30'd0, irq_status};
      INDEX_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      INDEX_FRAME_COUNT: read_value = frame_count;
      INDEX_ERROR_COUNT: read_value = error_count;
      INDEX_BYTES_IN: read_value = bytes_in;
      INDEX_BYTES_OUT: read_value = bytes_out;
      INDEX_LAST_LATENCY: read_value = {16'd0, last_latency};
      INDEX_HUFFMAN_CYCLES: read_value = {16'd0, huffman_cycles};
      INDEX_STREAM0_CYCLES: read_value = {16'd0, stream0_cycles};
      INDEX_SEQUENCE_CYCLES: read_value = {16'd0, sequence_cycles};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      read_pending <= 1'b0;
    end else if (read_taken) begin
      read_pending <= 1'b1;
    end else if (s_axil_rvalid && s_axil_rready) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_taken) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_rresp <= RESPONSE_OKAY;
    end else if (read_taken) begin
      s_axil_rresp <= mapped(read_index) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
