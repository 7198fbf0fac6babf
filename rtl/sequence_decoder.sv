module sequence_decoder
  import zstd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frame_abort,

  input  logic        start,
  input  logic [11:0] stream_start,
  input  logic [11:0] block_end,
  input  logic [11:0] sequence_count,
  input  logic [11:0] literals_size,
  input  logic [3:0]  ll_accuracy_log,
  input  logic [3:0]  of_accuracy_log,
  input  logic [3:0]  ml_accuracy_log,
  input  logic        tables_busy,
  output logic        tables_in_use,
  output logic        done,
  output logic        last_sequence,
  output logic        error,
  output logic        busy,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  output logic        ll_lookup_enable,
  output logic [7:0]  ll_lookup_address,
  input  logic [63:0] ll_lookup_data,
  output logic        of_lookup_enable,
  output logic [7:0]  of_lookup_address,
  input  logic [31:0] of_lookup_data,
  output logic        ml_lookup_enable,
  output logic [7:0]  ml_lookup_address,
  input  logic [63:0] ml_lookup_data,

  output logic        push_valid,
  input  logic        push_ready,
  output logic [16:0] push_literal_length,
  output logic [16:0] push_match_length,
  output logic [16:0] push_offset,
  output logic        push_last
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_TABLES,
    LOAD,
    PADDING,
    INITIAL_STATES,
    READ,
    DECODE,
    DRAIN,
    FINAL,
    FAILED
  } state_t;

  state_t state;

  function automatic logic [4:0] literal_extra_bits(input logic [5:0] code);
    logic [4:0] bits;
    case (code)
      6'd16, 6'd17, 6'd18, 6'd19: bits = 5'd1;
      6'd20, 6'd21: bits = 5'd2;
      6'd22, 6'd23: bits = 5'd3;
      6'd24: bits = 5'd4;
      default: bits = (code >= 6'd25 && code <= 6'd35) ? 5'(code - 6'd19) : 5'd0;
    endcase
    return bits;
  endfunction

  function automatic logic [16:0] literal_baseline(input logic [5:0] code);
    logic [16:0] base;
    case (code)
      6'd16: base = 17'd16;
      6'd17: base = 17'd18;
      6'd18: base = 17'd20;
      6'd19: base = 17'd22;
      6'd20: base = 17'd24;
      6'd21: base = 17'd28;
      6'd22: base = 17'd32;
      6'd23: base = 17'd40;
      6'd24: base = 17'd48;
      default: base = (code >= 6'd25 && code <= 6'd35) ? 17'd1 << (code - 6'd19) : {11'd0, code};
    endcase
    return base;
  endfunction

  function automatic logic [4:0] match_extra_bits(input logic [5:0] code);
    logic [4:0] bits;
    case (code)
      6'd32, 6'd33, 6'd34, 6'd35: bits = 5'd1;
      6'd36, 6'd37: bits = 5'd2;
      6'd38, 6'd39: bits = 5'd3;
      6'd40, 6'd41: bits = 5'd4;
      6'd42: bits = 5'd5;
      default: bits = (code >= 6'd43 && code <= 6'd52) ? 5'(code - 6'd36) : 5'd0;
    endcase
    return bits;
  endfunction

  function automatic logic [16:0] match_baseline(input logic [5:0] code);
    logic [16:0] base;
    case (code)
      6'd32: base = 17'd35;
      6'd33: base = 17'd37;
      6'd34: base = 17'd39;
      6'd35: base = 17'd41;
      6'd36: base = 17'd43;
      6'd37: base = 17'd47;
      6'd38: base = 17'd51;
      6'd39: base = 17'd59;
      6'd40: base = 17'd67;
      6'd41: base = 17'd83;
      6'd42: base = 17'd99;
      default: begin
        if (code >= 6'd43 && code <= 6'd52) begin
          base = (17'd1 << (code - 6'd36)) + 17'd3;
        end else begin
          base = {11'd0, code} + 17'd3;
        end
      end
    endcase
    return base;
  endfunction

  // bit buffer, next bit of the backward stream in bit 127
  logic [127:0] stream_bits;
  logic [7:0]   stream_count;
  logic [6:0]   consume;
  logic [14:0]  stream_left;
  logic [7:0]   word_address;
  logic [8:0]   words_left;
  logic         word_pending;
  logic         request_pending;
  logic         request_outstanding;
  logic         all_loaded;
  logic         word_wanted;

  logic [7:0]   count_after;
  logic [127:0] bits_after;
  logic [127:0] bits_merged;

  assign word_pending = read_valid && request_outstanding;
  assign all_loaded = words_left == 9'd0 && !request_pending && !request_outstanding;
  assign word_wanted = state inside {PADDING, INITIAL_STATES, READ, DECODE}
                       && words_left != 9'd0 && stream_count <= 8'd64
                       && !request_pending && !request_outstanding;

  assign read_request = request_pending;
  assign read_address = word_address;

  assign count_after = stream_count - {1'b0, consume};
  assign bits_after = stream_bits << consume;
  assign bits_merged = bits_after | ({read_data, 64'd0} >> count_after);

  // field of n bits at a given depth below the top of the buffer
  function automatic logic [8:0] top_field(input logic [89:0] window, input logic [6:0] depth,
                                           input logic [3:0] width);
    return 9'(window >> (7'd90 - depth - {3'd0, width})) & 9'((10'd1 << width) - 10'd1);
  endfunction

  // decode step
  logic [89:0]  window;
  logic [31:0]  ll_entry;
  logic [31:0]  of_entry;
  logic [31:0]  ml_entry;
  logic [5:0]   ll_code;
  logic [5:0]   ml_code;
  logic [4:0]   of_code;
  logic [4:0]   ll_extra_bits;
  logic [4:0]   ml_extra_bits;
  logic [6:0]   extra_depth;
  logic [6:0]   ml_state_depth;
  logic [6:0]   of_state_depth;
  logic [6:0]   need;
  logic [8:0]   ll_state_bits;
  logic [8:0]   ml_state_bits;
  logic [8:0]   of_state_bits;
  logic [31:0]  offset_skipped;
  logic [15:0]  of_extra;
  logic [15:0]  ml_extra;
  logic [15:0]  ll_extra;
  logic         final_sequence;
  logic         step_ready;
  logic         commit;

  logic         ll_upper;
  logic         ml_upper;
  logic [8:0]   ll_baseline;
  logic [8:0]   of_baseline;
  logic [8:0]   ml_baseline;
  logic [8:0]   ll_offset;
  logic [8:0]   of_offset;
  logic [8:0]   ml_offset;
  logic [8:0]   ll_next;
  logic [8:0]   of_next;
  logic [8:0]   ml_next;
  logic [11:0]  sequences_left;

  assign window = stream_bits[127:38];
  assign ll_entry = ll_upper ? ll_lookup_data[63:32] : ll_lookup_data[31:0];
  assign of_entry = of_lookup_data;
  assign ml_entry = ml_upper ? ml_lookup_data[63:32] : ml_lookup_data[31:0];
  assign ll_code = ll_entry[5:0];
  assign ml_code = ml_entry[5:0];
  assign of_code = of_entry[4:0];
  assign ll_extra_bits = literal_extra_bits(ll_code);
  assign ml_extra_bits = match_extra_bits(ml_code);

  assign extra_depth = {2'd0, of_code} + {2'd0, ml_extra_bits} + {2'd0, ll_extra_bits};
  assign ml_state_depth = extra_depth + {3'd0, ll_entry[11:8]};
  assign of_state_depth = ml_state_depth + {3'd0, ml_entry[11:8]};
  assign final_sequence = sequences_left == 12'd1;
  assign need = final_sequence ? extra_depth : of_state_depth + {3'd0, of_entry[11:8]};

  assign ll_state_bits = top_field(window, extra_depth, ll_entry[11:8]);
  assign ml_state_bits = top_field(window, ml_state_depth, ml_entry[11:8]);
  assign of_state_bits = top_field(window, of_state_depth, of_entry[11:8]);

  // extra bits, offset first
  assign of_extra = 16'(stream_bits[127:96] >> (6'd32 - {1'b0, of_code}));
  assign offset_skipped = 32'(stream_bits[127:64] >> (6'd32 - {1'b0, of_code}));
  assign ml_extra = 16'(offset_skipped >> (6'd32 - {1'b0, ml_extra_bits}));
  assign ll_extra = 16'((offset_skipped << ml_extra_bits) >> (6'd32 - {1'b0, ll_extra_bits}));

  // initial states
  logic [6:0] initial_need;
  logic [8:0] ll_initial;
  logic [8:0] of_initial;
  logic [8:0] ml_initial;

  assign initial_need = {3'd0, ll_accuracy_log} + {3'd0, of_accuracy_log} + {3'd0, ml_accuracy_log};
  assign ll_initial = top_field(window, 7'd0, ll_accuracy_log);
  assign of_initial = top_field(window, {3'd0, ll_accuracy_log}, of_accuracy_log);
  assign ml_initial = top_field(window, {3'd0, ll_accuracy_log} + {3'd0, of_accuracy_log}, ml_accuracy_log);

  // next-state add happens in the read cycle, away from the decode loop
  assign ll_next = ll_baseline + ll_offset;
  assign of_next = of_baseline + of_offset;
  assign ml_next = ml_baseline + ml_offset;

  assign ll_lookup_enable = state == READ;
  assign of_lookup_enable = state == READ;
  assign ml_lookup_enable = state == READ;
  assign ll_lookup_address = ll_next[7:0];
  assign of_lookup_address = of_next[7:0];

  // spare bits of a table entry are zero, and the offset table has no upper half
  always_ff @(posedge clk) begin
    if (rst_n && state == DECODE) begin
      spare_bits_zero : assert (ll_entry[31:25] == 7'd0 && ll_entry[15:12] == 4'd0 && ll_entry[7:6] == 2'd0
              && ml_entry[31:25] == 7'd0 && ml_entry[15:12] == 4'd0 && ml_entry[7:6] == 2'd0
              && of_entry[31:25] == 7'd0 && of_entry[15:12] == 4'd0 && of_entry[7:5] == 3'd0);
    end
    if (rst_n && state == READ) begin
      offset_state_in_table : assert (!of_next[8]);
    end
  end
  assign ml_lookup_address = ml_next[7:0];

  // padding of the last byte
  logic [7:0] last_byte;
  logic [3:0] padding;

  assign last_byte = stream_bits[{1'b1, block_end[2:0] - 3'd1, 3'b000} +: 8];

  always_comb begin
    padding = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (last_byte[i]) begin
        padding = 4'(8 - i);
      end
    end
  end

  // sequence pipeline
  logic        raw_valid;
  logic [5:0]  raw_ll_code;
  logic [5:0]  raw_ml_code;
  logic [4:0]  raw_of_code;
  logic [15:0] raw_ll_extra;
  logic [15:0] raw_ml_extra;
  logic [15:0] raw_of_extra;
  logic        raw_last;
  logic        out_valid;
  logic        out_sequence_last;
  logic        resolve;

  assign resolve = raw_valid && (!out_valid || push_ready);
  assign step_ready = stream_count >= {1'b0, need} || all_loaded;
  assign commit = state == DECODE && step_ready && (!raw_valid || resolve);

  // repeat offsets
  logic [16:0] repeat_offset [3];
  logic [16:0] literal_value;
  logic [16:0] match_value;
  logic [17:0] match_sum;
  logic [16:0] offset_value;
  logic [16:0] offset_resolved;
  logic [16:0] offset_decremented;
  logic [1:0]  repeat_index;
  logic [12:0] literal_total;
  logic [17:0] literal_total_next;
  logic        literal_overflow;

  assign literal_value = literal_baseline(raw_ll_code) + {1'b0, raw_ll_extra};
  assign match_sum = {1'b0, match_baseline(raw_ml_code)} + {2'd0, raw_ml_extra};
  assign match_value = match_sum[17] ? 17'h1FFFF : match_sum[16:0];
  assign offset_value = (raw_of_code > 5'd16) ? 17'h1FFFF : (17'd1 << raw_of_code) + {1'b0, raw_of_extra};
  assign repeat_index = 2'(offset_value - 17'd1) + ((literal_value == 17'd0) ? 2'd1 : 2'd0);
  assign offset_decremented = repeat_offset[0] - 17'd1;
  assign literal_total_next = {5'd0, literal_total} + {1'b0, literal_value};
  assign literal_overflow = resolve && literal_total_next > {6'd0, literals_size};

  always_comb begin
    if (raw_of_code > 5'd16) begin
      offset_resolved = 17'h1FFFF;
    end else if (offset_value > 17'd3) begin
      offset_resolved = offset_value - 17'd3;
    end else begin
      case (repeat_index)
        2'd0: offset_resolved = repeat_offset[0];
        2'd1: offset_resolved = repeat_offset[1];
        2'd2: offset_resolved = repeat_offset[2];
        default: offset_resolved = offset_decremented;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      repeat_offset[0] <= 17'd1;
      repeat_offset[1] <= 17'd4;
      repeat_offset[2] <= 17'd8;
    end else if (resolve && state != FAILED && !frame_abort) begin
      if (offset_value > 17'd3 || repeat_index == 2'd3) begin
        repeat_offset[0] <= offset_resolved;
        repeat_offset[1] <= repeat_offset[0];
        repeat_offset[2] <= repeat_offset[1];
      end else if (repeat_index == 2'd1) begin
        repeat_offset[0] <= repeat_offset[1];
        repeat_offset[1] <= repeat_offset[0];
      end else if (repeat_index == 2'd2) begin
        repeat_offset[0] <= repeat_offset[2];
        repeat_offset[1] <= repeat_offset[0];
        repeat_offset[2] <= repeat_offset[1];
      end
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    // bits below the count must be zero for the merge
    if (state == IDLE) begin
      stream_bits <= 128'd0;
    end else if (word_pending) begin
      stream_bits <= bits_merged;
    end else begin
      stream_bits <= bits_after;
    end

    if (commit) begin
      raw_ll_code <= ll_code;
      raw_ml_code <= ml_code;
      raw_of_code <= of_code;
      raw_ll_extra <= ll_extra;
      raw_ml_extra <= ml_extra;
      raw_of_extra <= of_extra;
      raw_last <= final_sequence;
    end

    if (resolve) begin
      push_literal_length <= literal_value;
      push_match_length <= match_value;
      push_offset <= offset_resolved;
    end else if (state == FINAL && !out_valid && !raw_valid) begin
      push_literal_length <= 17'(literals_size - literal_total[11:0]);
      push_match_length <= 17'd0;
      push_offset <= 17'd0;
    end
  end

  // decoder states and entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_baseline <= 9'd0;
      of_baseline <= 9'd0;
      ml_baseline <= 9'd0;
      ll_offset <= 9'd0;
      of_offset <= 9'd0;
      ml_offset <= 9'd0;
      ll_upper <= 1'b0;
      ml_upper <= 1'b0;
      push_last <= 1'b0;
      out_sequence_last <= 1'b0;
    end else begin
      if (state == INITIAL_STATES) begin
        ll_baseline <= 9'd0;
        of_baseline <= 9'd0;
        ml_baseline <= 9'd0;
        ll_offset <= ll_initial;
        of_offset <= of_initial;
        ml_offset <= ml_initial;
      end else if (commit) begin
        ll_baseline <= ll_entry[24:16];
        of_baseline <= of_entry[24:16];
        ml_baseline <= ml_entry[24:16];
        ll_offset <= ll_state_bits;
        of_offset <= of_state_bits;
        ml_offset <= ml_state_bits;
      end

      if (state == READ) begin
        ll_upper <= ll_next[8];
        ml_upper <= ml_next[8];
      end

      if (resolve) begin
        push_last <= 1'b0;
        out_sequence_last <= raw_last;
      end else if (state == FINAL && !out_valid && !raw_valid) begin
        push_last <= 1'b1;
        out_sequence_last <= 1'b0;
      end
    end
  end

  // control
  assign push_valid = out_valid;
  // busy covers the output pulses so that a gated clock can clear them
  assign busy = state != IDLE || raw_valid || out_valid || done || last_sequence || request_pending || request_outstanding;
  assign error = state == FAILED;
  assign tables_in_use = state inside {LOAD, PADDING, INITIAL_STATES, READ, DECODE};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      state <= IDLE;
      raw_valid <= 1'b0;
      out_valid <= 1'b0;
      done <= 1'b0;
      last_sequence <= 1'b0;
      request_pending <= 1'b0;
      request_outstanding <= 1'b0;
      consume <= 7'd0;
      stream_count <= 8'd0;
      words_left <= 9'd0;
      word_address <= 8'd0;
      stream_left <= 15'd0;
      sequences_left <= 12'd0;
      literal_total <= 13'd0;
    end else begin
      done <= 1'b0;
      last_sequence <= 1'b0;
      consume <= 7'd0;

      // word reads
      if (word_wanted) begin
        request_pending <= 1'b1;
      end
      if (read_grant) begin
        request_pending <= 1'b0;
        request_outstanding <= 1'b1;
        word_address <= word_address - 8'd1;
        words_left <= words_left - 9'd1;
      end
      if (word_pending) begin
        request_outstanding <= 1'b0;
        stream_count <= count_after + 8'd64;
      end else begin
        stream_count <= count_after;
      end

      // queue side
      if (out_valid && push_ready) begin
        out_valid <= 1'b0;
        if (push_last) begin
          done <= 1'b1;
          state <= IDLE;
        end
        if (out_sequence_last) begin
          last_sequence <= 1'b1;
        end
      end
      if (resolve) begin
        raw_valid <= 1'b0;
        out_valid <= !literal_overflow;
        literal_total <= literal_total_next[12:0];
      end
      if (commit) begin
        raw_valid <= 1'b1;
      end

      case (state)
        IDLE: begin
          stream_count <= 8'd0;
          if (start) begin
            literal_total <= 13'd0;
            sequences_left <= sequence_count;
            word_address <= 8'((block_end - 12'd1) >> 3);
            words_left <= 9'(((block_end - 12'd1) >> 3) - (stream_start >> 3)) + 9'd1;
            stream_left <= {block_end - stream_start, 3'b000};
            if (sequence_count == 12'd0) begin
              words_left <= 9'd0;
              state <= FINAL;
            end else if (block_end <= stream_start) begin
              words_left <= 9'd0;
              state <= FAILED;
            end else begin
              state <= WAIT_TABLES;
            end
          end
        end

        WAIT_TABLES: begin
          if (!tables_busy) begin
            request_pending <= 1'b1;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (word_pending) begin
            state <= PADDING;
          end
        end

        PADDING: begin
          consume <= {1'b0, 3'd7 - (block_end[2:0] - 3'd1), 3'b000} + {3'd0, padding};
          stream_left <= stream_left - {11'd0, padding};
          if (last_byte == 8'd0) begin
            state <= FAILED;
          end else begin
            state <= INITIAL_STATES;
          end
        end

        INITIAL_STATES: begin
          if (consume == 7'd0 && (stream_count >= {1'b0, initial_need} || all_loaded)) begin
            consume <= initial_need;
            stream_left <= stream_left - {8'd0, initial_need};
            if ({8'd0, initial_need} > stream_left) begin
              state <= FAILED;
            end else begin
              state <= READ;
            end
          end
        end

        READ: begin
          state <= DECODE;
        end

        DECODE: begin
          if (commit) begin
            consume <= need;
            stream_left <= stream_left - {8'd0, need};
            sequences_left <= sequences_left - 12'd1;
            if ({8'd0, need} > stream_left) begin
              state <= FAILED;
            end else if (final_sequence) begin
              if (stream_left != {8'd0, need}) begin
                state <= FAILED;
              end else begin
                state <= DRAIN;
              end
            end else begin
              state <= READ;
            end
          end else begin
            state <= READ;
          end
        end

        DRAIN: begin
          if (!raw_valid && !out_valid) begin
            state <= FINAL;
          end
        end

        FINAL: begin
          if (!out_valid && !raw_valid) begin
            out_valid <= 1'b1;
          end
        end

        default: begin
        end
      endcase

      if (literal_overflow) begin
        state <= FAILED;
      end
      if (state == FAILED) begin
        out_valid <= out_valid && !push_ready;
        raw_valid <= 1'b0;
      end
    end
  end

endmodule
