module header_parser
  import zstd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // input stream
  input  logic frame_start,
  input  logic [11:0] input_bytes,
  input  logic [15:0] accepted_bytes,
  input  logic input_done,
  input  logic input_overflow,
  input  logic keep_error,
  output logic accept_frame,
  output logic discard,

  // input buffer reader
  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,
  input  logic truncated,

  // frame control
  output logic frame_abort,
  output logic frame_error,
  output logic frame_ok,
  output logic [3:0] frame_error_code,
  output logic input_release,

  // block descriptor
  output logic block_start,
  output logic block_last,
  output logic [11:0] block_end,
  output logic [1:0] literals_type,
  output logic [11:0] literals_size,
  output logic literals_four,
  output logic [11:0] literals_start,
  output logic [11:0] literals_end,
  output logic huffman_start,
  output logic [11:0] sequence_count,
  output logic [11:0] sequences_start,
  output logic [1:0] ll_mode,
  output logic [1:0] of_mode,
  output logic [1:0] ml_mode,
  output logic fse_start,

  // literal decoders
  output logic [3:0] decoder_start,
  output logic [1:0] decoder_mode,
  output logic [3:0][11:0] decoder_first,
  output logic [3:0][11:0] decoder_last,
  output logic [3:0][11:0] decoder_count,
  output logic [3:0][7:0] decoder_base,

  // unit progress and errors
  input  logic huffman_done,
  input  logic [11:0] huffman_tree_end,
  input  logic huffman_error,
  input  logic huffman_overrun,
  input  logic [2:0] fse_error,
  input  logic [3:0] decoder_error,
  input  logic [3:0] decoder_done,
  input  logic sequence_error,
  input  logic sequence_done,
  input  logic last_sequence,
  input  logic exec_error,
  input  logic [3:0] exec_error_code,
  input  logic block_done,
  input  logic [11:0] frame_bytes,
  input  logic frame_sent,

  // register bank crossing
  input  logic control_enable,
  input  logic abort_command,
  output logic core_busy,
  output logic frame_end_event,
  output logic [15:0] frame_in_bytes,
  output logic [11:0] frame_out_bytes,
  output logic [15:0] frame_latency,
  output logic [15:0] frame_huffman_cycles,
  output logic [15:0] frame_stream0_cycles,
  output logic [15:0] frame_sequence_cycles
);

  typedef enum logic [4:0] {
    IDLE,
    FETCH_CHECK,
    FETCH,
    BEYOND,
    MAGIC,
    DESCRIPTOR,
    WINDOW,
    CONTENT_SIZE,
    BLOCK_HEADER,
    BLOCK_CHECK,
    LITERALS_FIRST,
    LITERALS_HEADER,
    LITERALS_SIZE,
    LITERALS_CHECK,
    SEQUENCES_FIRST,
    SEQUENCES_COUNT,
    SEQUENCES_HEADER,
    SEQUENCES_CHECK,
    BLOCK_LAUNCH,
    TREE_WAIT,
    JUMP_TABLE,
    STREAM_SUM1,
    STREAM_SUM2,
    STREAM_CHECK,
    DECODERS_LAUNCH,
    BLOCK_WAIT,
    HOLD,
    FRAME_CHECK,
    SENDING,
    FAILED
  } state_t;

  localparam logic [12:0] BUFFER_END = 13'd2048;
  localparam logic [31:0] MAGIC_NUMBER = 32'hFD2F_B528;

  state_t state;
  state_t fetch_return;

  // byte fetch through a two-word window
  logic [11:0] cursor;
  logic [3:0] need;
  logic [12:0] fetch_limit;
  logic fetch_bounded;
  logic [12:0] fetch_end;

  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [7:0] low_tag;
  logic low_valid;
  logic high_valid;
  logic read_waiting;
  logic read_high;
  logic [63:0] field;

  logic [7:0] fetch_word;
  logic fetch_span;
  logic have_low;
  logic shift_high;
  logic fetch_ready;
  logic [127:0] window;
  logic [63:0] window_shifted;
  logic [63:0] field_mask;

  assign fetch_end = {1'b0, cursor} + {9'd0, need};
  assign fetch_word = cursor[10:3];
  assign fetch_span = {1'b0, cursor[2:0]} + need > 4'd8;
  assign have_low = low_valid && low_tag == fetch_word;
  assign shift_high = high_valid && low_tag + 8'd1 == fetch_word;
  assign fetch_ready = have_low && (high_valid || !fetch_span) && !read_request && !read_waiting;
  assign window = {high_word, low_word};
  assign window_shifted = window[{1'b0, cursor[2:0], 3'b000} +: 64];

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      field_mask[8*byte_index +: 8] = {8{byte_index < need}};
    end
  end

  // frame header fields
  logic [1:0] content_size_flag;

  // block and section fields
  logic [11:0] content_start;
  logic [11:0] block_size;
  logic [1:0] block_type;
  logic [19:0] regenerated_size;
  logic [17:0] compressed_size;
  logic [12:0] section_end;
  logic [16:0] sequence_total;
  logic [7:0] modes_byte;
  logic [12:0] sequences_end;

  // streams
  logic [11:0] tree_end;
  logic [2:0][15:0] stream_size;
  logic [3:0][17:0] stream_begin;
  logic [9:0] quarter;
  logic [11:0] quarter_triple;
  logic [6:0] quarter_words;

  // frame state
  logic table_valid;
  logic huffman_seen;
  logic first_block;
  logic sent_seen;
  logic block_done_seen;
  logic abort_previous;
  logic [15:0] cycle_count;
  logic [15:0] latency_value;
  logic [15:0] huffman_value;
  logic [15:0] stream0_value;
  logic [15:0] sequence_value;
  logic [11:0] output_value;
  logic [1:0] event_cycles;

  logic literals_huffman;

  assign literals_huffman = literals_type == LITERALS_COMPRESSED || literals_type == LITERALS_TREELESS;

  // decoded header fields
  logic [2:0] literals_header_size;
  logic [2:0] sequences_header_size;
  logic [23:0] block_header;

  assign block_header = field[23:0];

  always_comb begin
    if (field[1] == 1'b0) begin
      case (field[3:2])
        2'b01: literals_header_size = 3'd2;
        2'b11: literals_header_size = 3'd3;
        default: literals_header_size = 3'd1;
      endcase
    end else begin
      case (field[3:2])
        2'b10: literals_header_size = 3'd4;
        2'b11: literals_header_size = 3'd5;
        default: literals_header_size = 3'd3;
      endcase
    end
  end

  always_comb begin
    if (field[7:0] == 8'd0) begin
      sequences_header_size = 3'd1;
    end else if (field[7] == 1'b0) begin
      sequences_header_size = 3'd2;
    end else if (field[7:0] != 8'hFF) begin
      sequences_header_size = 3'd3;
    end else begin
      sequences_header_size = 3'd4;
    end
  end

  // sequences section header, in the order of its fields
  logic [3:0] sequences_error;

  always_comb begin
    if (sequence_total > 17'd2048) begin
      sequences_error = ERR_CORRUPT;
    end else if (sequence_total == 17'd0 && sequences_end != {1'b0, block_end}) begin
      sequences_error = ERR_CORRUPT;
    end else if (modes_byte[1:0] != 2'd0) begin
      sequences_error = ERR_RESERVED;
    end else begin
      sequences_error = ERR_NONE;
    end
  end

  // end of frame checks
  logic [3:0] frame_check_error;

  always_comb begin
    if (input_overflow || {1'b0, input_bytes} > {1'b0, block_end}) begin
      frame_check_error = ERR_EXCESS_INPUT;
    end else if (input_bytes != block_end) begin
      frame_check_error = ERR_TRUNCATED;
    end else if (frame_bytes != 12'd2048) begin
      frame_check_error = ERR_SIZE;
    end else begin
      frame_check_error = ERR_NONE;
    end
  end

  // errors found by the parser outside the content of a block
  logic [3:0] parse_error;

  always_comb begin
    parse_error = ERR_NONE;
    case (state)
      FETCH: begin
        if (fetch_ready && input_done && fetch_end > {1'b0, input_bytes}) begin
          parse_error = ERR_TRUNCATED;
        end
      end
      BEYOND: begin
        if (input_done) begin
          parse_error = input_overflow ? ERR_EXCESS_INPUT : ERR_TRUNCATED;
        end
      end
      MAGIC: begin
        if (field[31:0] != MAGIC_NUMBER) begin
          parse_error = ERR_MAGIC;
        end
      end
      DESCRIPTOR: begin
        if (field[3]) begin
          parse_error = ERR_RESERVED;
        end else if (field[1:0] != 2'd0) begin
          parse_error = ERR_DICTIONARY;
        end else if (field[2]) begin
          parse_error = ERR_CHECKSUM;
        end
      end
      WINDOW: begin
        if (field[7:0] != 8'h08) begin
          parse_error = ERR_SIZE;
        end
      end
      CONTENT_SIZE: begin
        case (content_size_flag)
          2'd1: parse_error = field[15:0] == 16'd1792 ? ERR_NONE : ERR_SIZE;
          2'd2: parse_error = field[31:0] == 32'd2048 ? ERR_NONE : ERR_SIZE;
          2'd3: parse_error = field == 64'd2048 ? ERR_NONE : ERR_SIZE;
          default: parse_error = ERR_SIZE;
        endcase
      end
      BLOCK_HEADER: begin
        if (block_header[2:1] == 2'd3) begin
          parse_error = ERR_BLOCK_TYPE;
        end else if (block_header[23:3] > 21'd2048) begin
          parse_error = ERR_CORRUPT;
        end
      end
      FRAME_CHECK: begin
        if (input_done) begin
          parse_error = frame_check_error;
        end
      end
      default: parse_error = ERR_NONE;
    endcase
  end

  // faults of the literals section and of the sequences section header found by the parser
  logic [3:0] literals_parse_error;
  logic [3:0] sequences_parse_error;
  logic fetch_over;
  logic sequences_fetch;
  logic tree_ready;
  logic stream_sizes_bad;

  assign fetch_over = fetch_bounded && fetch_end > fetch_limit;
  assign sequences_fetch = fetch_return == SEQUENCES_FIRST || fetch_return == SEQUENCES_COUNT
                           || fetch_return == SEQUENCES_HEADER;
  assign tree_ready = literals_type == LITERALS_TREELESS || huffman_seen;
  assign stream_sizes_bad = literals_four
                            ? stream_size[0] == 16'd0 || stream_size[1] == 16'd0 || stream_size[2] == 16'd0
                              || stream_begin[3] >= {5'd0, section_end}
                            : stream_begin[0] >= {5'd0, section_end};

  always_comb begin
    literals_parse_error = ERR_NONE;
    sequences_parse_error = ERR_NONE;
    case (state)
      FETCH_CHECK: begin
        if (fetch_over && sequences_fetch) begin
          sequences_parse_error = ERR_CORRUPT;
        end else if (fetch_over) begin
          literals_parse_error = ERR_CORRUPT;
        end
      end
      LITERALS_SIZE: begin
        if (regenerated_size > 20'd2048) begin
          literals_parse_error = ERR_CORRUPT;
        end
      end
      LITERALS_CHECK: begin
        if (section_end > {1'b0, block_end}) begin
          literals_parse_error = ERR_CORRUPT;
        end else if (literals_type == LITERALS_TREELESS && !table_valid) begin
          literals_parse_error = ERR_HUFFMAN;
        end else if (literals_type == LITERALS_COMPRESSED && compressed_size == 18'd0) begin
          literals_parse_error = ERR_CORRUPT;
        end
      end
      SEQUENCES_CHECK: begin
        sequences_parse_error = sequences_error;
      end
      TREE_WAIT: begin
        if (tree_ready && literals_four && literals_size < 12'd6) begin
          literals_parse_error = ERR_CORRUPT;
        end
      end
      STREAM_CHECK: begin
        if (stream_sizes_bad) begin
          literals_parse_error = ERR_CORRUPT;
        end
      end
      default: begin
      end
    endcase
  end

  // a block that runs past the end of the input fails as truncated, ahead of what its units report
  logic block_known;
  logic block_truncated;

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE || state == BLOCK_HEADER) begin
      block_known <= 1'b0;
    end else if (state == BLOCK_CHECK) begin
      block_known <= 1'b1;
    end
  end

  assign block_truncated = block_known && input_done && input_bytes < block_end;

  // each section of a block keeps the first fault found in it, the first in byte order too because its
  // units run in that order. A fault is released once the block lies within the input and every earlier
  // section has finished clean.
  logic [3:0] literals_source;
  logic [3:0] sequences_source;
  logic [3:0] literals_fault;
  logic [3:0] sequences_fault;
  logic [3:0] execution_fault;
  logic [3:0] decoders_pending;
  logic literals_launched;
  logic sequences_finished;
  logic block_inside;
  logic literals_finished;

  always_comb begin
    if (literals_parse_error != ERR_NONE) begin
      literals_source = literals_parse_error;
    end else if (huffman_error) begin
      literals_source = huffman_overrun ? ERR_CORRUPT : ERR_HUFFMAN;
    end else if (|decoder_error) begin
      literals_source = ERR_CORRUPT;
    end else begin
      literals_source = ERR_NONE;
    end
  end

  always_comb begin
    if (sequences_parse_error != ERR_NONE) begin
      sequences_source = sequences_parse_error;
    end else if (|fse_error) begin
      sequences_source = ERR_FSE;
    end else if (sequence_error) begin
      sequences_source = ERR_CORRUPT;
    end else begin
      sequences_source = ERR_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE || state == BLOCK_HEADER) begin
      literals_fault <= ERR_NONE;
      sequences_fault <= ERR_NONE;
      execution_fault <= ERR_NONE;
      decoders_pending <= 4'd0;
      literals_launched <= 1'b0;
      sequences_finished <= 1'b0;
      block_inside <= 1'b0;
    end else begin
      if (literals_fault == ERR_NONE) begin
        literals_fault <= literals_source;
      end
      if (sequences_fault == ERR_NONE) begin
        sequences_fault <= sequences_source;
      end
      if (execution_fault == ERR_NONE && exec_error) begin
        execution_fault <= exec_error_code;
      end
      if (decoder_start != 4'd0) begin
        decoders_pending <= decoder_start;
        literals_launched <= 1'b1;
      end else begin
        decoders_pending <= decoders_pending & ~decoder_done;
      end
      if (sequence_done) begin
        sequences_finished <= 1'b1;
      end
      block_inside <= block_known && input_bytes >= block_end;
    end
  end

  assign literals_finished = literals_launched && decoders_pending == 4'd0;

  logic [3:0] block_error;

  always_comb begin
    block_error = ERR_NONE;
    if (block_inside) begin
      if (literals_fault != ERR_NONE) begin
        block_error = literals_fault;
      end else if (literals_finished && sequences_fault != ERR_NONE) begin
        block_error = sequences_fault;
      end else if (literals_finished && sequences_finished) begin
        block_error = execution_fault;
      end
    end
  end

  // errors released to the frame, and the abort command
  logic abort_edge;
  logic [3:0] unit_error;

  assign abort_edge = abort_command && !abort_previous;

  // input past 2,048 bytes turns every truncation into excess input
  always_comb begin
    if (keep_error) begin
      unit_error = ERR_KEEP;
    end else if (truncated || block_truncated) begin
      unit_error = input_overflow ? ERR_EXCESS_INPUT : ERR_TRUNCATED;
    end else if (block_error != ERR_NONE) begin
      unit_error = block_error;
    end else if (abort_edge) begin
      unit_error = ERR_ABORTED;
    end else begin
      unit_error = ERR_NONE;
    end
  end

  logic decoding;
  logic [3:0] error_code;
  logic fail;

  assign decoding = state != IDLE && state != SENDING && state != FAILED;
  assign error_code = unit_error != ERR_NONE ? unit_error : parse_error;
  assign fail = decoding && error_code != ERR_NONE;

  // main sequence, with the reset applied last to the control registers only
  always_ff @(posedge clk) begin
    frame_abort <= 1'b0;
    frame_error <= 1'b0;
    frame_ok <= 1'b0;
    block_start <= 1'b0;
    huffman_start <= 1'b0;
    fse_start <= 1'b0;
    decoder_start <= 4'd0;
    if (event_cycles != 2'd0) begin
      event_cycles <= event_cycles - 2'd1;
    end

    if (huffman_done) begin
      huffman_seen <= 1'b1;
      table_valid <= 1'b1;
    end
    if (frame_sent) begin
      sent_seen <= 1'b1;
    end
    if (block_done) begin
      first_block <= 1'b0;
      block_done_seen <= 1'b1;
    end

    if (fail) begin
      frame_abort <= 1'b1;
      frame_error <= 1'b1;
      frame_error_code <= error_code;
      state <= FAILED;
    end else if (literals_parse_error != ERR_NONE) begin
      state <= HOLD;
    end else if (sequences_parse_error != ERR_NONE) begin
      state <= BLOCK_LAUNCH;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            cursor <= 12'd0;
            need <= 4'd4;
            fetch_limit <= BUFFER_END;
            fetch_bounded <= 1'b0;
            fetch_return <= MAGIC;
            state <= FETCH_CHECK;
            table_valid <= 1'b0;
            first_block <= 1'b1;
            sent_seen <= 1'b0;
          end
        end

        FETCH_CHECK: begin
          if (fetch_end > BUFFER_END) begin
            state <= BEYOND;
          end else begin
            state <= FETCH;
          end
        end

        FETCH: begin
          if (fetch_ready) begin
            state <= fetch_return;
          end
        end

        BEYOND: begin
          state <= BEYOND;
        end

        MAGIC: begin
          cursor <= cursor + 12'd4;
          need <= 4'd1;
          fetch_return <= DESCRIPTOR;
          state <= FETCH_CHECK;
        end

        DESCRIPTOR: begin
          content_size_flag <= field[7:6];
          cursor <= cursor + 12'd1;
          state <= FETCH_CHECK;
          if (field[5]) begin
            case (field[7:6])
              2'd0: need <= 4'd1;
              2'd1: need <= 4'd2;
              2'd2: need <= 4'd4;
              default: need <= 4'd8;
            endcase
            fetch_return <= CONTENT_SIZE;
          end else begin
            need <= 4'd1;
            fetch_return <= WINDOW;
          end
        end

        WINDOW: begin
          cursor <= cursor + 12'd1;
          state <= FETCH_CHECK;
          case (content_size_flag)
            2'd0: begin
              need <= 4'd3;
              fetch_return <= BLOCK_HEADER;
            end
            2'd1: begin
              need <= 4'd2;
              fetch_return <= CONTENT_SIZE;
            end
            2'd2: begin
              need <= 4'd4;
              fetch_return <= CONTENT_SIZE;
            end
            default: begin
              need <= 4'd8;
              fetch_return <= CONTENT_SIZE;
            end
          endcase
        end

        CONTENT_SIZE: begin
          cursor <= cursor + {8'd0, need};
          need <= 4'd3;
          fetch_return <= BLOCK_HEADER;
          state <= FETCH_CHECK;
        end

        BLOCK_HEADER: begin
          block_last <= block_header[0];
          block_type <= block_header[2:1];
          block_size <= block_header[14:3];
          content_start <= cursor + 12'd3;
          state <= BLOCK_CHECK;
        end

        BLOCK_CHECK: begin
          if (block_type == BLOCK_RLE) begin
            block_end <= content_start + 12'd1;
          end else begin
            block_end <= content_start + block_size;
          end
          if (({1'b0, content_start} + (block_type == BLOCK_RLE ? 13'd1 : {1'b0, block_size})) > BUFFER_END) begin
            state <= BEYOND;
          end else if (block_type == BLOCK_COMPRESSED) begin
            cursor <= content_start;
            need <= 4'd1;
            fetch_limit <= {1'b0, content_start} + {1'b0, block_size};
            fetch_bounded <= 1'b1;
            fetch_return <= LITERALS_FIRST;
            state <= FETCH_CHECK;
          end else begin
            literals_type <= block_type == BLOCK_RLE ? LITERALS_RLE : LITERALS_RAW;
            literals_size <= block_size;
            literals_four <= 1'b0;
            literals_start <= content_start;
            sequence_count <= 12'd0;
            sequences_start <= content_start + (block_type == BLOCK_RLE ? 12'd1 : block_size);
            ll_mode <= TABLE_REPEAT;
            of_mode <= TABLE_REPEAT;
            ml_mode <= TABLE_REPEAT;
            decoder_mode <= block_type == BLOCK_RLE ? DECODE_RLE : DECODE_RAW;
            decoder_first[0] <= content_start;
            decoder_last[0] <= content_start + (block_type == BLOCK_RLE ? 12'd0 : block_size - 12'd1);
            decoder_count[0] <= block_size;
            decoder_base[0] <= 8'd0;
            state <= BLOCK_LAUNCH;
          end
        end

        LITERALS_FIRST: begin
          need <= {1'b0, literals_header_size};
          fetch_return <= LITERALS_HEADER;
          state <= FETCH_CHECK;
        end

        LITERALS_HEADER: begin
          literals_type <= field[1:0];
          literals_start <= cursor + {9'd0, need[2:0]};
          compressed_size <= 18'd0;
          literals_four <= 1'b0;
          if (field[1] == 1'b0) begin
            case (field[3:2])
              2'b01: regenerated_size <= {8'd0, field[15:4]};
              2'b11: regenerated_size <= field[23:4];
              default: regenerated_size <= {15'd0, field[7:3]};
            endcase
          end else begin
            case (field[3:2])
              2'b00: begin
                regenerated_size <= {10'd0, field[13:4]};
                compressed_size <= {8'd0, field[23:14]};
              end
              2'b01: begin
                regenerated_size <= {10'd0, field[13:4]};
                compressed_size <= {8'd0, field[23:14]};
                literals_four <= 1'b1;
              end
              2'b10: begin
                regenerated_size <= {6'd0, field[17:4]};
                compressed_size <= {4'd0, field[31:18]};
                literals_four <= 1'b1;
              end
              default: begin
                regenerated_size <= {2'd0, field[21:4]};
                compressed_size <= field[39:22];
                literals_four <= 1'b1;
              end
            endcase
          end
          state <= LITERALS_SIZE;
        end

        LITERALS_SIZE: begin
          literals_size <= regenerated_size[11:0];
          quarter <= regenerated_size[11:2] + {9'd0, |regenerated_size[1:0]};
          case (literals_type)
            LITERALS_RAW: section_end <= {1'b0, literals_start} + {1'b0, regenerated_size[11:0]};
            LITERALS_RLE: section_end <= {1'b0, literals_start} + 13'd1;
            default: begin
              if (compressed_size > 18'd2048) begin
                section_end <= 13'h1FFF;
              end else begin
                section_end <= {1'b0, literals_start} + compressed_size[12:0];
              end
            end
          endcase
          state <= LITERALS_CHECK;
        end

        LITERALS_CHECK: begin
          decoder_first[0] <= literals_start;
          decoder_last[0] <= literals_type == LITERALS_RAW ? section_end[11:0] - 12'd1 : literals_start;
          decoder_count[0] <= literals_size;
          decoder_base[0] <= 8'd0;
          decoder_mode <= literals_type == LITERALS_RLE ? DECODE_RLE
                        : literals_type == LITERALS_RAW ? DECODE_RAW : DECODE_HUFFMAN;
          if (literals_type == LITERALS_COMPRESSED) begin
            huffman_start <= 1'b1;
          end
          huffman_seen <= 1'b0;
          cursor <= section_end[11:0];
          need <= 4'd1;
          fetch_return <= SEQUENCES_FIRST;
          state <= FETCH_CHECK;
        end

        SEQUENCES_FIRST: begin
          need <= {1'b0, sequences_header_size};
          fetch_return <= SEQUENCES_HEADER;
          if (sequences_header_size == 3'd3) begin
            need <= 4'd2;
            fetch_return <= SEQUENCES_COUNT;
          end
          state <= FETCH_CHECK;
        end

        // a count of zero in the two-byte form has no modes byte
        SEQUENCES_COUNT: begin
          if ({field[6:0], field[15:8]} == 15'd0) begin
            sequences_end <= {1'b0, cursor} + 13'd2;
            sequence_total <= 17'd0;
            modes_byte <= 8'd0;
            state <= SEQUENCES_CHECK;
          end else begin
            need <= 4'd3;
            fetch_return <= SEQUENCES_HEADER;
            state <= FETCH_CHECK;
          end
        end

        SEQUENCES_HEADER: begin
          sequences_end <= {1'b0, cursor} + {10'd0, need[2:0]};
          case (need[2:0])
            3'd1: begin
              sequence_total <= 17'd0;
              modes_byte <= 8'd0;
            end
            3'd2: begin
              sequence_total <= {9'd0, field[7:0]};
              modes_byte <= field[15:8];
            end
            3'd3: begin
              sequence_total <= {2'd0, field[6:0], field[15:8]};
              modes_byte <= field[23:16];
            end
            default: begin
              sequence_total <= {1'b0, field[23:8]} + 17'h7F00;
              modes_byte <= field[31:24];
            end
          endcase
          state <= SEQUENCES_CHECK;
        end

        SEQUENCES_CHECK: begin
          sequence_count <= sequence_total[11:0];
          sequences_start <= sequences_end[11:0];
          ll_mode <= modes_byte[7:6];
          of_mode <= modes_byte[5:4];
          ml_mode <= modes_byte[3:2];
          if (sequence_total == 17'd0) begin
            ll_mode <= TABLE_REPEAT;
            of_mode <= TABLE_REPEAT;
            ml_mode <= TABLE_REPEAT;
          end
          state <= BLOCK_LAUNCH;
        end

        // the sequences section waits for the literals section, so after a fault in its header only
        // the literal units start
        BLOCK_LAUNCH: begin
          block_start <= 1'b1;
          block_done_seen <= 1'b0;
          fse_start <= sequences_fault == ERR_NONE;
          if (literals_huffman) begin
            state <= TREE_WAIT;
          end else begin
            decoder_start <= 4'b0001;
            state <= BLOCK_WAIT;
          end
        end

        TREE_WAIT: begin
          if (literals_type == LITERALS_TREELESS || huffman_seen) begin
            tree_end <= literals_type == LITERALS_TREELESS ? literals_start : huffman_tree_end;
            cursor <= literals_type == LITERALS_TREELESS ? literals_start : huffman_tree_end;
            if (literals_four) begin
              need <= 4'd6;
              fetch_limit <= section_end;
              fetch_bounded <= 1'b1;
              fetch_return <= JUMP_TABLE;
              state <= FETCH_CHECK;
            end else begin
              stream_begin[0] <= {6'd0, literals_type == LITERALS_TREELESS ? literals_start : huffman_tree_end};
              state <= STREAM_CHECK;
            end
          end
        end

        JUMP_TABLE: begin
          stream_size[0] <= field[15:0];
          stream_size[1] <= field[31:16];
          stream_size[2] <= field[47:32];
          stream_begin[0] <= {6'd0, tree_end} + 18'd6;
          quarter_triple <= {2'd0, quarter} + {1'b0, quarter, 1'b0};
          quarter_words <= quarter[9:3] + {6'd0, |quarter[2:0]};
          state <= STREAM_SUM1;
        end

        STREAM_SUM1: begin
          stream_begin[1] <= stream_begin[0] + {2'd0, stream_size[0]};
          stream_begin[2] <= stream_begin[0] + {2'd0, stream_size[0]} + {2'd0, stream_size[1]};
          state <= STREAM_SUM2;
        end

        STREAM_SUM2: begin
          stream_begin[3] <= stream_begin[2] + {2'd0, stream_size[2]};
          state <= STREAM_CHECK;
        end

        STREAM_CHECK: begin
          if (literals_four) begin
            for (int k = 0; k < 4; k++) begin
              decoder_first[k] <= stream_begin[k][11:0];
            end
            decoder_last[0] <= stream_begin[1][11:0] - 12'd1;
            decoder_last[1] <= stream_begin[2][11:0] - 12'd1;
            decoder_last[2] <= stream_begin[3][11:0] - 12'd1;
            decoder_last[3] <= section_end[11:0] - 12'd1;
            decoder_count[0] <= {2'd0, quarter};
            decoder_count[1] <= {2'd0, quarter};
            decoder_count[2] <= {2'd0, quarter};
            decoder_count[3] <= literals_size - quarter_triple;
            decoder_base[0] <= 8'd0;
            decoder_base[1] <= {1'b0, quarter_words};
            decoder_base[2] <= {quarter_words, 1'b0};
            decoder_base[3] <= {1'b0, quarter_words} + {quarter_words, 1'b0};
          end else begin
            decoder_first[0] <= stream_begin[0][11:0];
            decoder_last[0] <= section_end[11:0] - 12'd1;
            decoder_count[0] <= literals_size;
            decoder_base[0] <= 8'd0;
          end
          state <= DECODERS_LAUNCH;
        end

        DECODERS_LAUNCH: begin
          decoder_start <= literals_four ? 4'b1111 : 4'b0001;
          state <= BLOCK_WAIT;
        end

        BLOCK_WAIT: begin
          if ((block_done || block_done_seen) && literals_finished && sequences_finished) begin
            if (block_last) begin
              state <= FRAME_CHECK;
            end else begin
              cursor <= block_end;
              need <= 4'd3;
              fetch_limit <= BUFFER_END;
              fetch_bounded <= 1'b0;
              fetch_return <= BLOCK_HEADER;
              state <= FETCH_CHECK;
            end
          end
        end

        FRAME_CHECK: begin
          if (input_done) begin
            frame_ok <= 1'b1;
            frame_error_code <= ERR_NONE;
            state <= SENDING;
          end
        end

        HOLD: begin
          state <= HOLD;
        end

        SENDING, FAILED: begin
          if ((sent_seen || frame_sent) && input_done) begin
            event_cycles <= 2'd2;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end


    if (!rst_n) begin
      state <= IDLE;
      fetch_return <= IDLE;
      frame_abort <= 1'b0;
      frame_error <= 1'b0;
      frame_ok <= 1'b0;
      frame_error_code <= ERR_NONE;
      block_start <= 1'b0;
      huffman_start <= 1'b0;
      fse_start <= 1'b0;
      decoder_start <= 4'd0;
      huffman_seen <= 1'b0;
      table_valid <= 1'b0;
      first_block <= 1'b0;
      sent_seen <= 1'b0;
      event_cycles <= 2'd0;
      block_done_seen <= 1'b0;
      block_last <= 1'b0;
      literals_type <= LITERALS_RAW;
      literals_four <= 1'b0;
      ll_mode <= TABLE_PREDEFINED;
      of_mode <= TABLE_PREDEFINED;
      ml_mode <= TABLE_PREDEFINED;
      decoder_mode <= DECODE_HUFFMAN;
    end
  end

  // window loads
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start || fail) begin
      read_request <= 1'b0;
      read_waiting <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      if (read_request && read_grant) begin
        read_request <= 1'b0;
        read_waiting <= 1'b1;
      end
      if (read_valid) begin
        read_waiting <= 1'b0;
        if (read_high) begin
          high_valid <= 1'b1;
        end else begin
          low_valid <= 1'b1;
        end
      end
      if (state == FETCH && !read_request && !read_waiting) begin
        if (!have_low) begin
          if (shift_high) begin
            low_valid <= 1'b1;
            high_valid <= 1'b0;
          end else begin
            low_valid <= 1'b0;
            high_valid <= 1'b0;
            read_request <= 1'b1;
          end
        end else if (fetch_span && !high_valid) begin
          read_request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_high) begin
        high_word <= read_data;
      end else begin
        low_word <= read_data;
      end
    end
    if (state == FETCH && !read_request && !read_waiting) begin
      if (!have_low) begin
        low_tag <= fetch_word;
        if (shift_high) begin
          low_word <= high_word;
        end else begin
          read_address <= fetch_word;
          read_high <= 1'b0;
        end
      end else if (fetch_span && !high_valid) begin
        read_address <= fetch_word + 8'd1;
        read_high <= 1'b1;
      end
    end
    if (fetch_ready) begin
      field <= window_shifted & field_mask;
    end
  end

  // cycle counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      abort_previous <= 1'b0;
    end else begin
      abort_previous <= abort_command;
      if (frame_start) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      huffman_value <= 16'd0;
      stream0_value <= 16'd0;
      sequence_value <= 16'd0;
    end else if (first_block && decoding) begin
      if (huffman_done) begin
        huffman_value <= cycle_count;
      end
      if (decoder_done[0]) begin
        stream0_value <= cycle_count;
      end
      if (last_sequence && sequence_count != 12'd0) begin
        sequence_value <= cycle_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_sent && state != IDLE) begin
      latency_value <= cycle_count;
    end
    if (fail || (state == FRAME_CHECK && input_done)) begin
      output_value <= frame_bytes;
    end
  end

  // values for the register bank, held from one frame end to the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_in_bytes <= 16'd0;
      frame_out_bytes <= 12'd0;
      frame_latency <= 16'd0;
      frame_huffman_cycles <= 16'd0;
      frame_stream0_cycles <= 16'd0;
      frame_sequence_cycles <= 16'd0;
    end else if ((state == SENDING || state == FAILED) && (sent_seen || frame_sent) && input_done) begin
      frame_in_bytes <= accepted_bytes;
      frame_out_bytes <= output_value;
      frame_latency <= frame_sent ? cycle_count : latency_value;
      frame_huffman_cycles <= huffman_value;
      frame_stream0_cycles <= stream0_value;
      frame_sequence_cycles <= sequence_value;
    end
  end

  assign frame_end_event = event_cycles != 2'd0;
  assign core_busy = state != IDLE;
  assign accept_frame = state == IDLE && event_cycles == 2'd0 && control_enable;
  assign discard = state == FAILED;
  assign literals_end = section_end[11:0];
  assign input_release = state == IDLE || state == FRAME_CHECK || state == SENDING || state == FAILED;

  always_comb begin
    if (rst_n) begin
      assert (!(read_request && read_waiting));
    end
  end

endmodule
