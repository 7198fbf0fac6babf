module literal_decoder
  import zstd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_abort,
  input  logic phase,

  input  logic decoder_start,
  input  logic [1:0] decoder_mode,
  input  logic [11:0] decoder_first,
  input  logic [11:0] decoder_last,
  input  logic [11:0] decoder_count,
  input  logic [7:0] decoder_base,

  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,

  output logic table_read,
  output logic [7:0] table_address,
  input  logic [127:0] table_data,

  output logic literal_write,
  input  logic literal_write_ready,
  output logic [7:0] literal_address,
  output logic [63:0] literal_data,
  output logic [11:0] literals_written,

  output logic decoder_done,
  output logic decoder_error,
  output logic decoder_busy
);

  typedef enum logic [3:0] {
    IDLE,
    HUFFMAN_LOAD,
    HUFFMAN_PAD,
    HUFFMAN_DECODE,
    RAW_COPY,
    RAW_FLUSH,
    RLE_FETCH,
    RLE_REPEAT,
    DRAIN,
    EMPTY
  } state_t;

  state_t state;

  // stream description
  logic [11:0] count;
  logic [11:0] last_literal;
  logic [7:0] base;
  logic [7:0] first_word;
  logic [7:0] last_word;
  logic [2:0] first_byte;
  logic [2:0] last_byte;
  logic [8:0] words_out;

  // input buffer reads
  logic [7:0] fetch_address;
  logic [7:0] response_address;
  logic fetch_outstanding;
  logic fetch_done;
  logic [63:0] staging;
  logic staging_valid;
  logic [6:0] staging_bits;

  // huffman bit buffer
  logic [95:0] bit_buffer;
  logic [7:0] buffer_fill;
  logic [15:0] remaining;
  logic [10:0] index;
  logic index_valid;
  logic read_issued;
  logic [11:0] literal_count;
  logic [63:0] pack;

  // output word
  logic out_valid;
  logic out_last;
  logic [7:0] out_address;
  logic [63:0] out_data;
  logic [8:0] out_count;
  logic [7:0] rle_byte;

  logic slot;
  logic active;
  logic all_loaded;
  logic fetch_wanted;
  logic write_accepted;

  logic [11:0] entry;
  logic [3:0] entry_length;
  logic [7:0] entry_symbol;
  logic [2:0] leading_zeros;
  logic [3:0] pad_length;
  logic [3:0] shift_length;
  logic [95:0] shifted;
  logic [95:0] inserted;
  logic [7:0] fill_after_shift;
  logic [7:0] fill_after_insert;
  logic do_shift;
  logic do_insert;
  logic word_complete;
  logic literal_last;
  logic issue;

  logic [2:0] response_low;
  logic [2:0] response_high;
  logic [63:0] response_masked;
  logic [127:0] funnel_input;
  logic [63:0] funnel;
  logic [63:0] last_mask;

  assign slot = (phase == INDEX[0]);
  assign active = (state != IDLE);
  assign all_loaded = fetch_done && !fetch_outstanding && !staging_valid;
  assign write_accepted = out_valid && literal_write_ready;

  // input buffer requests
  always_comb begin
    fetch_wanted = 1'b0;
    case (state)
      HUFFMAN_LOAD, HUFFMAN_PAD, HUFFMAN_DECODE:
        fetch_wanted = !fetch_done && !fetch_outstanding && !staging_valid;
      RAW_COPY:
        fetch_wanted = !fetch_done && !fetch_outstanding && !out_valid;
      RLE_FETCH:
        fetch_wanted = !fetch_done && !fetch_outstanding;
      default:
        fetch_wanted = 1'b0;
    endcase
  end

  assign read_request = fetch_wanted;
  assign read_address = fetch_address;

  // bytes below the stream are cleared, because the last indexes of a stream read zeros there
  assign response_low = (response_address == first_word) ? first_byte : 3'd0;
  assign response_high = (response_address == last_word) ? last_byte : 3'd7;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      response_masked[8*b +: 8] = (b >= response_low) ? read_data[8*b +: 8] : 8'd0;
    end
  end

  // table entry of the read issued in the previous cycle
  assign entry = table_data[16*index[2:0] +: 12];
  assign entry_length = entry[11:8];
  assign entry_symbol = entry[7:0];

  // padding of the last byte
  always_comb begin
    leading_zeros = 3'd7;
    for (int b = 0; b < 8; b++) begin
      if (bit_buffer[88 + b]) begin
        leading_zeros = 3'(7 - b);
      end
    end
  end

  assign pad_length = {1'b0, leading_zeros} + 4'd1;

  // the shift is the timed loop from the table read data to the next index
  assign shift_length = (state == HUFFMAN_PAD) ? pad_length : entry_length;
  assign shifted = bit_buffer << shift_length;
  assign inserted = bit_buffer | ({staging, 32'd0} >> buffer_fill[5:0]);
  assign fill_after_shift = (buffer_fill > {4'd0, shift_length}) ? buffer_fill - {4'd0, shift_length} : 8'd0;
  assign fill_after_insert = buffer_fill + {1'b0, staging_bits};

  assign do_shift = ((state == HUFFMAN_DECODE) && read_issued) ||
                    ((state == HUFFMAN_PAD) && (bit_buffer[95:88] != 8'd0));
  assign do_insert = staging_valid && (buffer_fill <= 8'd32) && !do_shift &&
                     ((state == HUFFMAN_LOAD) || (state == HUFFMAN_DECODE));

  assign literal_last = (literal_count == last_literal);
  assign word_complete = (literal_count[2:0] == 3'd7) || literal_last;
  assign issue = slot && (state == HUFFMAN_DECODE) && index_valid && !read_issued &&
                 !(word_complete && out_valid);

  assign table_read = issue;
  assign table_address = index[10:3];

  // raw copy alignment and last word mask
  assign funnel_input = {read_data, staging};
  assign funnel = 64'(funnel_input >> {first_byte, 3'd0});

  always_comb begin
    last_mask = '1;
    if (count[2:0] != 3'd0) begin
      for (int b = 0; b < 8; b++) begin
        if (b >= count[2:0]) begin
          last_mask[8*b +: 8] = 8'd0;
        end
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      state <= IDLE;
      fetch_outstanding <= 1'b0;
      fetch_done <= 1'b0;
      staging_valid <= 1'b0;
      index_valid <= 1'b0;
      read_issued <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      decoder_error <= 1'b0;
      literals_written <= 12'd0;
      literal_count <= 12'd0;
      out_count <= 9'd0;
      buffer_fill <= 8'd0;
    end else if (decoder_start) begin
      fetch_outstanding <= 1'b0;
      fetch_done <= 1'b0;
      staging_valid <= 1'b0;
      index_valid <= 1'b0;
      read_issued <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      decoder_error <= 1'b0;
      literals_written <= 12'd0;
      literal_count <= 12'd0;
      out_count <= 9'd0;
      buffer_fill <= 8'd0;
      if (decoder_count == 12'd0 && decoder_mode != DECODE_HUFFMAN) begin
        state <= EMPTY;
      end else if (decoder_mode == DECODE_RAW) begin
        state <= RAW_COPY;
      end else if (decoder_mode == DECODE_RLE) begin
        state <= RLE_FETCH;
      end else if (decoder_last < decoder_first) begin
        state <= IDLE;
        decoder_error <= 1'b1;
      end else begin
        state <= HUFFMAN_LOAD;
      end
    end else if (active) begin

      // input buffer read handshake
      if (read_request && read_grant) begin
        fetch_outstanding <= 1'b1;
        if (state == RAW_COPY || state == RLE_FETCH) begin
          fetch_done <= (fetch_address == last_word) || (state == RLE_FETCH);
        end else begin
          fetch_done <= (fetch_address == first_word);
        end
      end
      if (read_valid && fetch_outstanding) begin
        fetch_outstanding <= 1'b0;
        if (state == HUFFMAN_LOAD || state == HUFFMAN_PAD || state == HUFFMAN_DECODE) begin
          staging_valid <= 1'b1;
        end
      end

      // output word handshake
      if (write_accepted) begin
        out_valid <= 1'b0;
        literals_written <= out_last ? count : literals_written + 12'd8;
      end

      case (state)
        HUFFMAN_LOAD: begin
          if (do_insert) begin
            staging_valid <= 1'b0;
            buffer_fill <= fill_after_insert;
            state <= HUFFMAN_PAD;
          end
        end

        HUFFMAN_PAD: begin
          if (bit_buffer[95:88] == 8'd0) begin
            decoder_error <= 1'b1;
            state <= IDLE;
          end else begin
            buffer_fill <= fill_after_shift;
            index_valid <= (fill_after_shift >= 8'd11) || all_loaded;
            if (count == 12'd0) begin
              if (remaining == {12'd0, pad_length}) begin
                state <= EMPTY;
              end else begin
                decoder_error <= 1'b1;
                state <= IDLE;
              end
            end else begin
              state <= HUFFMAN_DECODE;
            end
          end
        end

        HUFFMAN_DECODE: begin
          if (issue) begin
            read_issued <= 1'b1;
          end
          if (do_shift) begin
            read_issued <= 1'b0;
            buffer_fill <= fill_after_shift;
            index_valid <= (fill_after_shift >= 8'd11) || all_loaded;
            literal_count <= literal_count + 12'd1;
            if (word_complete) begin
              out_valid <= 1'b1;
              out_last <= literal_last;
            end
            if (remaining < {12'd0, entry_length}) begin
              decoder_error <= 1'b1;
              out_valid <= 1'b0;
              state <= IDLE;
            end else if (literal_last) begin
              if (remaining == {12'd0, entry_length}) begin
                state <= DRAIN;
              end else begin
                decoder_error <= 1'b1;
                out_valid <= 1'b0;
                state <= IDLE;
              end
            end
          end else if (do_insert) begin
            staging_valid <= 1'b0;
            buffer_fill <= fill_after_insert;
            if (!index_valid) begin
              index_valid <= (fill_after_insert >= 8'd11) || (fetch_done && !fetch_outstanding);
            end
          end
        end

        RAW_COPY: begin
          if (read_valid && fetch_outstanding) begin
            if (response_address != first_word) begin
              out_valid <= 1'b1;
              out_last <= (out_count == words_out - 9'd1);
              out_count <= out_count + 9'd1;
            end
            if (fetch_done) begin
              if (out_count + ((response_address != first_word) ? 9'd1 : 9'd0) == words_out) begin
                state <= DRAIN;
              end else begin
                state <= RAW_FLUSH;
              end
            end
          end
        end

        RAW_FLUSH: begin
          if (!out_valid) begin
            out_valid <= 1'b1;
            out_last <= 1'b1;
            out_count <= out_count + 9'd1;
            state <= DRAIN;
          end
        end

        RLE_FETCH: begin
          if (read_valid && fetch_outstanding) begin
            state <= RLE_REPEAT;
          end
        end

        RLE_REPEAT: begin
          if (!out_valid) begin
            out_valid <= 1'b1;
            out_last <= (out_count == words_out - 9'd1);
            out_count <= out_count + 9'd1;
            if (out_count == words_out - 9'd1) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (write_accepted && out_last) begin
            state <= IDLE;
          end
        end

        EMPTY: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // stream description
  always_ff @(posedge clk) begin
    if (decoder_start) begin
      count <= decoder_count;
      last_literal <= decoder_count - 12'd1;
      base <= decoder_base;
      first_word <= 8'(decoder_first >> 3);
      first_byte <= decoder_first[2:0];
      words_out <= 9'((decoder_count + 12'd7) >> 3);
      if (decoder_mode == DECODE_HUFFMAN) begin
        last_word <= 8'(decoder_last >> 3);
        last_byte <= decoder_last[2:0];
        fetch_address <= 8'(decoder_last >> 3);
      end else begin
        last_word <= 8'((decoder_first + decoder_count - 12'd1) >> 3);
        last_byte <= 3'(decoder_first + decoder_count - 12'd1);
        fetch_address <= 8'(decoder_first >> 3);
      end
    end else if (active && read_request && read_grant) begin
      response_address <= fetch_address;
      if (state == RAW_COPY) begin
        fetch_address <= fetch_address + 8'd1;
      end else begin
        fetch_address <= fetch_address - 8'd1;
      end
    end
  end

  // staging word
  always_ff @(posedge clk) begin
    if (active && read_valid && fetch_outstanding) begin
      if (state == RAW_COPY) begin
        staging <= read_data;
      end else begin
        staging <= response_masked << {3'd7 - response_high, 3'd0};
        staging_bits <= {response_high, 3'd0} + 7'd8;
      end
    end
  end

  // bit buffer and index
  always_ff @(posedge clk) begin
    if (decoder_start) begin
      bit_buffer <= '0;
      remaining <= {1'b0, (decoder_last - decoder_first + 12'd1), 3'd0};
    end else if (do_shift) begin
      bit_buffer <= shifted;
      index <= shifted[95:85];
      remaining <= remaining - {12'd0, shift_length};
    end else if (do_insert) begin
      bit_buffer <= inserted;
      if (!index_valid) begin
        index <= inserted[95:85];
      end
    end
  end

  // literal packing and output word
  logic [63:0] pack_next;

  always_comb begin
    pack_next = pack;
    for (int lane = 0; lane < 8; lane++) begin
      if (literal_count[2:0] == 3'(lane)) begin
        pack_next[8*lane +: 8] = entry_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_start) begin
      pack <= '0;
    end else if (state == HUFFMAN_DECODE && do_shift) begin
      if (word_complete) begin
        pack <= '0;
      end else begin
        pack <= pack_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HUFFMAN_DECODE && do_shift && word_complete) begin
      out_data <= pack_next;
      out_address <= base + literal_count[10:3];
    end else if (state == RAW_COPY && read_valid && fetch_outstanding && response_address != first_word) begin
      out_data <= (out_count == words_out - 9'd1) ? funnel & last_mask : funnel;
      out_address <= base + out_count[7:0];
    end else if (state == RAW_FLUSH && !out_valid) begin
      out_data <= 64'(staging >> {first_byte, 3'd0}) & last_mask;
      out_address <= base + out_count[7:0];
    end else if (state == RLE_REPEAT && !out_valid) begin
      out_data <= (out_count == words_out - 9'd1) ? {8{rle_byte}} & last_mask : {8{rle_byte}};
      out_address <= base + out_count[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == RLE_FETCH && read_valid && fetch_outstanding) begin
      rle_byte <= read_data[8*first_byte +: 8];
    end
  end

  assign literal_write = out_valid;
  assign literal_address = out_address;
  assign literal_data = out_data;
  assign decoder_done = (write_accepted && out_last) || (state == EMPTY);
  assign decoder_busy = active;

endmodule
