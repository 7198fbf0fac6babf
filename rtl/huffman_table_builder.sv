module huffman_table_builder
  import zstd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_abort,

  input  logic huffman_start,
  input  logic [11:0] literals_start,
  input  logic [11:0] literals_end,

  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,

  output logic table_write,
  output logic [7:0] table_address,
  output logic [127:0] table_data,

  output logic huffman_done,
  output logic [11:0] huffman_tree_end,
  output logic huffman_error,
  output logic huffman_overrun,
  output logic huffman_busy
);

  typedef enum logic [4:0] {
    IDLE,
    HEADER,
    DIRECT,
    FSE_LOG,
    FSE_COUNT,
    FSE_REPEAT,
    FSE_SPREAD,
    FSE_RANK,
    FSE_PAD,
    FSE_INIT1,
    FSE_INIT2,
    FSE_DECODE,
    FSE_LAST,
    LAST_WAIT,
    LAST_WEIGHT,
    LAST_CHECK,
    BOUNDS,
    FILL
  } state_t;

  state_t state;

  logic active;
  logic fail;

  assign active = (state != IDLE);

  // word cache and bit window

  logic [63:0] cache_word [2];
  logic [7:0] cache_tag [2];
  logic [1:0] cache_valid;
  logic fetch_pending;
  logic fetch_outstanding;
  logic [7:0] fetch_address;

  logic backward;
  logic [8:0] limit_word;
  logic [14:0] window_top;
  logic [14:0] top_minus_one;
  logic [8:0] top_word;
  logic [8:0] lower_word;
  logic [8:0] next_word;
  logic need_lower;
  logic reading;

  logic top_beyond;
  logic lower_beyond;
  logic top_hit;
  logic lower_hit;
  logic next_hit;
  logic window_ready;
  logic [127:0] window;
  logic [7:0] window_bits;

  assign top_minus_one = window_top - 15'd1;
  assign top_word = top_minus_one[14:6];
  assign lower_word = top_word - 9'd1;
  assign next_word = top_word + 9'd1;
  assign need_lower = (top_minus_one[5:0] < 6'd7);

  assign top_beyond = !backward && (top_word > limit_word);
  assign lower_beyond = backward ? (top_word == 9'd0) : (lower_word > limit_word);
  assign top_hit = cache_valid[top_word[0]] && (cache_tag[top_word[0]] == top_word[7:0]);
  assign lower_hit = cache_valid[lower_word[0]] && (cache_tag[lower_word[0]] == lower_word[7:0]);
  assign next_hit = cache_valid[next_word[0]] && (cache_tag[next_word[0]] == next_word[7:0]);

  assign window_ready = (top_beyond || top_hit) && (!need_lower || lower_beyond || lower_hit);

  assign window[127:64] = top_beyond ? 64'd0 : cache_word[top_word[0]];
  assign window[63:0] = lower_beyond ? 64'd0 : cache_word[lower_word[0]];
  assign window_bits = window[{1'b0, top_minus_one[5:0]} + 7'd57 +: 8];

  always_comb begin
    case (state)
      HEADER, DIRECT, FSE_LOG, FSE_COUNT, FSE_REPEAT, FSE_SPREAD, FSE_RANK, FSE_PAD, FSE_INIT1, FSE_INIT2,
      FSE_DECODE:
        reading = 1'b1;
      default:
        reading = 1'b0;
    endcase
  end

  assign read_request = fetch_pending;
  assign read_address = fetch_address;

  // fetch the word under the window first, then the one it moves to
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || huffman_start) begin
      fetch_pending <= 1'b0;
      fetch_outstanding <= 1'b0;
      cache_valid <= 2'b00;
    end else if (active && fail) begin
      fetch_pending <= 1'b0;
    end else if (active || fetch_pending || fetch_outstanding) begin
      if (fetch_pending && read_grant) begin
        fetch_pending <= 1'b0;
        fetch_outstanding <= 1'b1;
      end else if (!fetch_pending && !fetch_outstanding && reading) begin
        if (!top_beyond && !top_hit) begin
          fetch_pending <= 1'b1;
          fetch_address <= top_word[7:0];
        end else if (need_lower && !lower_beyond && !lower_hit) begin
          fetch_pending <= 1'b1;
          fetch_address <= lower_word[7:0];
        end else if (backward && !lower_beyond && !lower_hit) begin
          fetch_pending <= 1'b1;
          fetch_address <= lower_word[7:0];
        end else if (!backward && !need_lower && (next_word <= limit_word) && !next_hit) begin
          fetch_pending <= 1'b1;
          fetch_address <= next_word[7:0];
        end
      end
      if (fetch_outstanding && read_valid) begin
        fetch_outstanding <= 1'b0;
        cache_valid[fetch_address[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && fetch_outstanding && read_valid) begin
      cache_word[fetch_address[0]] <= read_data;
      cache_tag[fetch_address[0]] <= fetch_address;
    end
  end

  // description header and direct weights

  logic [11:0] description_start;
  logic [11:0] description_limit;
  logic [11:0] description_end;
  logic overrun;
  logic [7:0] direct_bytes;
  logic [7:0] weight_total;
  logic [8:0] weight_count;
  logic [11:0] tree_end_sum;

  assign direct_bytes = (window_bits - 8'd126) >> 1;
  assign description_end = description_start + 12'd1 + (window_bits >= 8'd128 ? {4'd0, direct_bytes} : {4'd0, window_bits});

  // the size check waits a cycle for the registered end, and no word past the header is asked for before it
  assign overrun = (state == DIRECT || state == FSE_LOG) && tree_end_sum > description_limit;

  // emitted weight, one a cycle
  logic emit_valid;
  logic [3:0] emit_weight;

  // weights' distribution

  logic [2:0] accuracy_log;
  logic [6:0] table_size;
  logic [7:0] probability_left;
  logic [4:0] fse_symbol;
  logic [6:0] minus_one_count;
  logic [6:0] positive_total;
  logic [15:0] positive;
  logic [6:0] spread_start [16];
  logic [6:0] symbol_next [16];
  logic [3:0] state_symbol [64];
  logic [6:0] state_next [64];

  logic [7:0] threshold;
  logic [2:0] field_bits;
  logic [7:0] count_limit;
  logic [7:0] low_value;
  logic [7:0] full_value;
  logic [7:0] decoded_value;
  logic [2:0] value_bits;
  logic [7:0] probability_used;
  logic [7:0] probability_after;
  logic [11:0] count_end_byte;
  logic [11:0] stream_last;
  logic [14:0] stream_bottom;

  // field width from the probability points still to be given out
  always_comb begin
    threshold = 8'd1;
    field_bits = 3'd1;
    for (int b = 1; b < 8; b++) begin
      if (probability_left >= (8'd1 << b)) begin
        threshold = 8'd1 << b;
        field_bits = 3'(b + 1);
      end
    end
    count_limit = {threshold[6:0], 1'b0} - 8'd1 - probability_left;
    low_value = window_bits & (threshold - 8'd1);
    full_value = window_bits & ({threshold[6:0], 1'b0} - 8'd1);
    if (low_value < count_limit) begin
      decoded_value = low_value;
      value_bits = field_bits - 3'd1;
    end else begin
      decoded_value = (full_value >= threshold) ? full_value - count_limit : full_value;
      value_bits = field_bits;
    end
    probability_used = (decoded_value == 8'd0) ? 8'd1 : decoded_value - 8'd1;
    probability_after = probability_left - probability_used;
  end

  // the description ends at the byte holding its last field bit
  assign count_end_byte = 12'((window_top + {12'd0, value_bits} - 15'd1) >> 3);

  // spread, two states a cycle
  logic [5:0] walk;
  logic [4:0] spread_steps;
  logic [6:0] placed;
  logic [5:0] step;
  logic [5:0] table_mask;
  logic [5:0] high_threshold;
  logic [5:0] position_a;
  logic [5:0] position_b;
  logic valid_a;
  logic valid_b;
  logic [6:0] instance_a;
  logic [6:0] instance_b;
  logic [3:0] spread_symbol_a;
  logic [3:0] spread_symbol_b;

  assign table_mask = 6'(table_size - 7'd1);
  assign step = 6'((table_size >> 1) + (table_size >> 3) + 7'd3);
  assign high_threshold = 6'(table_size - 7'd1 - minus_one_count);
  assign position_a = walk;
  assign position_b = (walk + step) & table_mask;
  assign valid_a = (position_a <= high_threshold);
  assign valid_b = (position_b <= high_threshold);
  assign instance_a = placed;
  assign instance_b = placed + {6'd0, valid_a};

  always_comb begin
    spread_symbol_a = 4'd0;
    spread_symbol_b = 4'd0;
    for (int s = 0; s < 12; s++) begin
      if (positive[s] && spread_start[s] <= instance_a) begin
        spread_symbol_a = 4'(s);
      end
      if (positive[s] && spread_start[s] <= instance_b) begin
        spread_symbol_b = 4'(s);
      end
    end
  end

  // rank of each state among the states of its symbol, two states a cycle
  logic [4:0] rank_pair;
  logic [3:0] rank_symbol_a;
  logic [3:0] rank_symbol_b;
  logic [6:0] rank_next_a;
  logic [6:0] rank_next_b;
  logic rank_same;

  function automatic logic [2:0] highest_bit7(input logic [6:0] value);
    highest_bit7 = 3'd0;
    for (int b = 0; b < 7; b++) begin
      if (value[b]) begin
        highest_bit7 = 3'(b);
      end
    end
  endfunction

  assign rank_symbol_a = state_symbol[{rank_pair, 1'b0}];
  assign rank_symbol_b = state_symbol[{rank_pair, 1'b1}];
  assign rank_same = (rank_symbol_a == rank_symbol_b);
  assign rank_next_a = symbol_next[rank_symbol_a];
  assign rank_next_b = symbol_next[rank_symbol_b] + {6'd0, rank_same};

  // interleaved state decoding

  logic [5:0] state_one;
  logic [5:0] state_two;
  logic turn;
  logic [3:0] lookup_symbol;
  logic [2:0] lookup_bits;
  logic [5:0] lookup_base;
  logic [6:0] lookup_next;
  logic [2:0] lookup_next_bits;
  logic [5:0] lookup_next_base;
  logic [5:0] other_state;
  logic [5:0] update_bits;
  logic [5:0] updated_state;
  logic [15:0] top_after_update;
  logic update_overflow;
  logic [2:0] padding_bit;
  logic [5:0] initial_state;
  logic [15:0] top_after_initial;

  assign other_state = turn ? state_one : state_two;
  // bits and baseline of a state follow from its rank among the states of its symbol
  assign lookup_next = state_next[(state == FSE_INIT2) ? state_one : other_state];
  assign lookup_next_bits = accuracy_log - highest_bit7(lookup_next);
  assign lookup_next_base = 6'(({lookup_next, 6'd0} >> (3'd6 - lookup_next_bits)) - {6'd0, table_size});

  assign update_bits = 6'(window_bits >> (4'd8 - {1'b0, lookup_bits}));
  assign updated_state = lookup_base + update_bits;
  assign top_after_update = {1'b0, window_top} - {13'd0, lookup_bits};
  assign update_overflow = (top_after_update < {1'b0, stream_bottom});
  assign initial_state = 6'(window_bits >> (4'd8 - {1'b0, accuracy_log}));
  assign top_after_initial = {1'b0, window_top} - {13'd0, accuracy_log};

  always_comb begin
    padding_bit = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (window_bits[b]) begin
        padding_bit = 3'(b);
      end
    end
  end

  // insertion into the weight-sorted symbol list

  logic [7:0] sorted_symbol [256];
  logic [8:0] weight_rank [16];
  logic [17:0] weight_sum;
  logic insert_valid;
  logic [7:0] insert_row;
  logic [7:0] insert_symbol;
  logic [7:0] emit_symbol;
  logic shift_list;
  logic [3:0] scale;

  // last weight

  logic [11:0] last_rest;
  logic [4:0] sum_high;

  always_comb begin
    sum_high = 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (weight_sum[b]) begin
        sum_high = 5'(b);
      end
    end
  end

  function automatic logic [3:0] highest_bit12(input logic [11:0] value);
    highest_bit12 = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) begin
        highest_bit12 = 4'(b);
      end
    end
  endfunction

  // entry ranges of each weight

  logic [3:0] bound_weight;
  logic [11:0] bound_sum;
  logic [11:0] region_start [2:11];
  logic [8:0] bound_count;
  logic [4:0] bound_shift;
  logic [11:0] small_bound [1:3];

  assign bound_count = weight_rank[bound_weight] - weight_rank[bound_weight - 4'd1];
  assign bound_shift = 5'(bound_weight) - 5'd1 + 5'(scale);

  // table fill: two stages of word layout, one of symbol select

  logic [8:0] fill_word;
  logic first_valid;
  logic [7:0] first_word;
  logic first_small;
  logic [3:0] first_span_log;
  logic [3:0] first_lane_one;
  logic [3:0] first_lane_two;
  logic [3:0] word_region;
  logic [11:0] word_entry;

  logic second_valid;
  logic [7:0] second_word;
  logic [2:0] second_offset [8];
  logic [3:0] second_length [8];
  logic [3:0] second_consume;

  logic [2:0] list_offset;
  logic [3:0] list_offset_next;
  logic [15:0] lane_entry [8];

  assign word_entry = {1'b0, fill_word[7:0], 3'd0};

  always_comb begin
    word_region = 4'd1;
    for (int w = 2; w < 12; w++) begin
      if (region_start[w] <= word_entry) begin
        word_region = word_region + 4'd1;
      end
    end
  end

  function automatic logic [3:0] clamp_lane(input logic [11:0] bound, input logic [11:0] entry);
    if (bound <= entry) begin
      clamp_lane = 4'd0;
    end else if (bound - entry >= 12'd8) begin
      clamp_lane = 4'd8;
    end else begin
      clamp_lane = 4'(bound - entry);
    end
  endfunction

  // a word below small_bound[3] holds codes of one, two and four entries in that order, so the
  // code of lane j is found by counting the code starts up to it
  logic [2:0] lane_offset [8];
  logic [3:0] lane_length [8];
  logic [3:0] word_consume;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] lane_end;
      logic [3:0] middle_end;
      logic [3:0] starts_single;
      logic [3:0] starts_double;
      logic [3:0] starts_quad;
      logic [3:0] lane_span_log;
      lane_end = 4'(j) + 4'd1;
      middle_end = 4'd0;
      starts_single = (lane_end < first_lane_one) ? lane_end : first_lane_one;
      starts_double = 4'd0;
      starts_quad = 4'd0;
      if (4'(j) >= first_lane_one) begin
        middle_end = (lane_end < first_lane_two) ? lane_end : first_lane_two;
        starts_double = (middle_end - first_lane_one + 4'd1) >> 1;
      end
      if (4'(j) >= first_lane_two) begin
        starts_quad = (lane_end - first_lane_two + 4'd3) >> 2;
      end
      lane_span_log = {3'd0, 4'(j) >= first_lane_one} + {3'd0, 4'(j) >= first_lane_two};
      if (first_small) begin
        lane_offset[j] = 3'(starts_single + starts_double + starts_quad - 4'd1);
        lane_length[j] = 4'd11 - lane_span_log;
      end else begin
        lane_offset[j] = 3'd0;
        lane_length[j] = 4'd11 - first_span_log;
      end
    end
    word_consume = {1'b0, lane_offset[7]} + 4'd1;
  end

  // a longer code spans at most 128 words, so seven bits of the word number find its last word
  logic [6:0] span_words_mask;
  logic span_last;

  assign span_words_mask = 7'((12'd1 << (first_span_log - 4'd3)) - 12'd1);
  assign span_last = (((first_word[6:0] + 7'd1) & span_words_mask) == 7'd0);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] row;
      row = {1'b0, list_offset} + {1'b0, second_offset[j]};
      lane_entry[j] = {4'd0, second_length[j], sorted_symbol[{4'd0, row}]};
    end
  end

  // lanes reach row 14 at most, and the list moves up eight rows once a word uses row 7
  assign list_offset_next = {1'b0, list_offset} + second_consume;
  assign shift_list = (state == FILL) && second_valid && list_offset_next[3];

  // control

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      state <= IDLE;
      huffman_error <= 1'b0;
      huffman_overrun <= 1'b0;
      emit_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      table_write <= 1'b0;
    end else if (huffman_start) begin
      state <= HEADER;
      huffman_error <= 1'b0;
      huffman_overrun <= 1'b0;
      emit_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      table_write <= 1'b0;
    end else if (active) begin
      emit_valid <= 1'b0;
      table_write <= 1'b0;
      if (fail) begin
        huffman_error <= 1'b1;
        huffman_overrun <= overrun;
        state <= IDLE;
      end else begin
        case (state)
          HEADER: begin
            if (window_ready) begin
              if (window_bits >= 8'd128) begin
                state <= DIRECT;
              end else begin
                state <= FSE_LOG;
              end
            end
          end

          DIRECT: begin
            if (window_ready) begin
              emit_valid <= 1'b1;
              if (weight_count + 9'd1 == {1'b0, weight_total}) begin
                state <= LAST_WAIT;
              end
            end
          end

          FSE_LOG: begin
            if (window_ready) begin
              state <= FSE_COUNT;
            end
          end

          FSE_COUNT: begin
            if (window_ready) begin
              if (probability_after == 8'd1) begin
                state <= FSE_SPREAD;
              end else if (decoded_value == 8'd1) begin
                state <= FSE_REPEAT;
              end
            end
          end

          FSE_REPEAT: begin
            if (window_ready && window_bits[1:0] != 2'd3) begin
              state <= FSE_COUNT;
            end
          end

          FSE_SPREAD: begin
            if (spread_steps == 5'(table_size >> 1) - 5'd1) begin
              state <= FSE_RANK;
            end
          end

          FSE_RANK: begin
            if (rank_pair == 5'(table_size >> 1) - 5'd1) begin
              state <= FSE_PAD;
            end
          end

          FSE_PAD: begin
            if (window_ready) begin
              state <= FSE_INIT1;
            end
          end

          FSE_INIT1: begin
            if (window_ready) begin
              state <= FSE_INIT2;
            end
          end

          FSE_INIT2: begin
            if (window_ready) begin
              state <= FSE_DECODE;
            end
          end

          // an update that reads past the start of the stream ends it, and the other
          // state then gives the last weight
          FSE_DECODE: begin
            if (window_ready) begin
              emit_valid <= 1'b1;
              if (update_overflow) begin
                state <= FSE_LAST;
              end
            end
          end

          FSE_LAST: begin
            emit_valid <= 1'b1;
            state <= LAST_WAIT;
          end

          LAST_WAIT: begin
            if (!emit_valid) begin
              state <= LAST_WEIGHT;
            end
          end

          LAST_WEIGHT: begin
            state <= LAST_CHECK;
          end

          LAST_CHECK: begin
            emit_valid <= 1'b1;
            state <= BOUNDS;
          end

          BOUNDS: begin
            if (bound_weight == 4'd12) begin
              state <= FILL;
            end
          end

          FILL: begin
            if (huffman_done) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      // fill pipeline valids
      first_valid <= (state == FILL) && !fill_word[8];
      second_valid <= first_valid;
      table_write <= (state == FILL) && second_valid;
    end
  end

  // failures

  always_comb begin
    fail = 1'b0;
    case (state)
      HEADER:
        fail = window_ready && (window_bits == 8'd0);
      FSE_LOG:
        fail = window_ready && (window_bits[3:1] != 3'd0);
      FSE_COUNT:
        fail = window_ready &&
               ((fse_symbol > 5'd15) ||
                ((fse_symbol > 5'd11) && (decoded_value != 8'd1)) ||
                (probability_used >= probability_left) ||
                ((probability_after == 8'd1) && (count_end_byte > stream_last)));
      FSE_REPEAT:
        fail = window_ready && (fse_symbol + {3'd0, window_bits[1:0]} > 5'd15);
      FSE_PAD:
        fail = window_ready && (window_bits == 8'd0);
      FSE_INIT1, FSE_INIT2:
        fail = window_ready && (top_after_initial < {1'b0, stream_bottom});
      FSE_DECODE, FSE_LAST:
        fail = (weight_count == 9'd255) && (window_ready || state == FSE_LAST);
      LAST_WEIGHT:
        fail = (weight_sum == 18'd0) || (sum_high > 5'd10);
      LAST_CHECK:
        fail = (last_rest & (last_rest - 12'd1)) != 12'd0;
      BOUNDS:
        fail = (bound_weight != 4'd0) && (weight_rank[1] == 9'd0);
      default:
        fail = 1'b0;
    endcase
    if (emit_valid && emit_weight > 4'd11) begin
      fail = 1'b1;
    end
    if (overrun) begin
      fail = 1'b1;
    end
  end

  // window position and description fields

  always_ff @(posedge clk) begin
    if (huffman_start) begin
      description_start <= literals_start;
      description_limit <= literals_end;
      window_top <= {literals_start, 3'd0} + 15'd8;
      limit_word <= {1'b0, literals_start[10:3]};
      backward <= 1'b0;
      weight_count <= 9'd0;
    end else if (active) begin
      case (state)
        HEADER: begin
          if (window_ready) begin
            window_top <= window_top + 15'd8;
            tree_end_sum <= description_end;
            if (window_bits >= 8'd128) begin
              weight_total <= window_bits - 8'd127;
              limit_word <= 9'((description_start + {4'd0, direct_bytes}) >> 3);
            end else begin
              limit_word <= 9'((description_start + {4'd0, window_bits}) >> 3);
              stream_last <= description_start + {4'd0, window_bits};
            end
          end
        end

        DIRECT: begin
          if (window_ready) begin
            weight_count <= weight_count + 9'd1;
            if (weight_count[0]) begin
              window_top <= window_top + 15'd8;
            end
          end
        end

        FSE_LOG: begin
          if (window_ready) begin
            window_top <= window_top + 15'd4;
          end
        end

        FSE_COUNT: begin
          if (window_ready) begin
            window_top <= window_top + {12'd0, value_bits};
            if (probability_after == 8'd1) begin
              window_top <= {stream_last + 12'd1, 3'd0};
              stream_bottom <= {count_end_byte, 3'd0};
              backward <= 1'b1;
            end
          end
        end

        FSE_REPEAT: begin
          if (window_ready) begin
            window_top <= window_top + 15'd2;
          end
        end

        FSE_PAD: begin
          if (window_ready) begin
            window_top <= window_top - 15'd8 + {12'd0, padding_bit};
          end
        end

        FSE_INIT1, FSE_INIT2: begin
          if (window_ready) begin
            window_top <= top_after_initial[14:0];
          end
        end

        FSE_DECODE: begin
          if (window_ready) begin
            weight_count <= weight_count + 9'd1;
            window_top <= top_after_update[14:0];
          end
        end

        FSE_LAST: begin
          weight_count <= weight_count + 9'd1;
        end

        default: begin
        end
      endcase
    end
  end

  assign huffman_tree_end = tree_end_sum;

  // distribution, spread and rank

  always_ff @(posedge clk) begin
    if (huffman_start) begin
      accuracy_log <= 3'd0;
      fse_symbol <= 5'd0;
      minus_one_count <= 7'd0;
      positive_total <= 7'd0;
      positive <= 16'd0;
      walk <= 6'd0;
      spread_steps <= 5'd0;
      placed <= 7'd0;
      rank_pair <= 5'd0;
    end else if (active) begin
      case (state)
        FSE_LOG: begin
          if (window_ready) begin
            accuracy_log <= window_bits[0] ? 3'd6 : 3'd5;
            table_size <= window_bits[0] ? 7'd64 : 7'd32;
            probability_left <= window_bits[0] ? 8'd65 : 8'd33;
          end
        end

        FSE_COUNT: begin
          if (window_ready) begin
            probability_left <= probability_after;
            fse_symbol <= fse_symbol + 5'd1;
            spread_start[fse_symbol[3:0]] <= positive_total;
            symbol_next[fse_symbol[3:0]] <= (decoded_value == 8'd0) ? 7'd1 : 7'(decoded_value - 8'd1);

            // a probability of minus one takes one state at the top of the table
            if (decoded_value == 8'd0) begin
              state_symbol[6'(table_size - 7'd1 - minus_one_count)] <= fse_symbol[3:0];
              minus_one_count <= minus_one_count + 7'd1;
            end else if (decoded_value > 8'd1) begin
              positive[fse_symbol[3:0]] <= 1'b1;
              positive_total <= positive_total + 7'(decoded_value - 8'd1);
            end
          end
        end

        FSE_REPEAT: begin
          if (window_ready) begin
            fse_symbol <= fse_symbol + {3'd0, window_bits[1:0]};
          end
        end

        FSE_SPREAD: begin
          walk <= (walk + step + step) & table_mask;
          spread_steps <= spread_steps + 5'd1;
          placed <= placed + {6'd0, valid_a} + {6'd0, valid_b};
          if (valid_a) begin
            state_symbol[position_a] <= spread_symbol_a;
          end
          if (valid_b) begin
            state_symbol[position_b] <= spread_symbol_b;
          end
        end

        FSE_RANK: begin
          rank_pair <= rank_pair + 5'd1;
          state_next[{rank_pair, 1'b0}] <= rank_next_a;
          state_next[{rank_pair, 1'b1}] <= rank_next_b;
          if (rank_same) begin
            symbol_next[rank_symbol_a] <= rank_next_a + 7'd2;
          end else begin
            symbol_next[rank_symbol_a] <= rank_next_a + 7'd1;
            symbol_next[rank_symbol_b] <= rank_next_b + 7'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // states and emitted weights

  always_ff @(posedge clk) begin
    if (active) begin
      case (state)
        FSE_INIT1: begin
          state_one <= initial_state;
          turn <= 1'b0;
        end

        FSE_INIT2: begin
          state_two <= initial_state;
          lookup_symbol <= state_symbol[state_one];
          lookup_bits <= lookup_next_bits;
          lookup_base <= lookup_next_base;
        end

        FSE_DECODE: begin
          if (window_ready) begin
            if (turn) begin
              state_two <= updated_state;
            end else begin
              state_one <= updated_state;
            end
            turn <= !turn;
            lookup_symbol <= state_symbol[other_state];
            lookup_bits <= lookup_next_bits;
            lookup_base <= lookup_next_base;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      case (state)
        DIRECT: begin
          emit_weight <= weight_count[0] ? window_bits[3:0] : window_bits[7:4];
          emit_symbol <= weight_count[7:0];
        end

        FSE_DECODE, FSE_LAST: begin
          emit_weight <= lookup_symbol;
          emit_symbol <= weight_count[7:0];
        end

        LAST_CHECK: begin
          emit_weight <= highest_bit12(last_rest) + 4'd1;
          emit_symbol <= weight_count[7:0];
        end

        default: begin
        end
      endcase
    end
  end

  // insertion: a new symbol goes after every symbol of lower or equal weight

  always_ff @(posedge clk) begin
    if (huffman_start) begin
      for (int w = 0; w < 16; w++) begin
        weight_rank[w] <= 9'd0;
      end
      weight_sum <= 18'd0;
      insert_valid <= 1'b0;
    end else if (active) begin
      insert_valid <= emit_valid && (emit_weight != 4'd0) && (emit_weight <= 4'd11);
      if (emit_valid && emit_weight != 4'd0 && emit_weight <= 4'd11) begin
        insert_row <= weight_rank[emit_weight][7:0];
        insert_symbol <= emit_symbol;
        weight_sum <= weight_sum + (18'd1 << (emit_weight - 4'd1));
        for (int w = 1; w < 12; w++) begin
          if (4'(w) >= emit_weight) begin
            weight_rank[w] <= weight_rank[w] + 9'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (insert_valid && insert_row == 8'd0) begin
        sorted_symbol[0] <= insert_symbol;
      end else if (shift_list) begin
        sorted_symbol[0] <= sorted_symbol[8];
      end
      for (int r = 1; r < 256; r++) begin
        if (insert_valid) begin
          if (8'(r) == insert_row) begin
            sorted_symbol[r] <= insert_symbol;
          end else if (8'(r) > insert_row) begin
            sorted_symbol[r] <= sorted_symbol[r - 1];
          end
        end else if (shift_list) begin
          sorted_symbol[r] <= sorted_symbol[(r + 8) % 256];
        end
      end
    end
  end

  // last weight and entry ranges

  always_ff @(posedge clk) begin
    if (active) begin
      case (state)
        LAST_WEIGHT: begin
          scale <= 4'd10 - 4'(sum_high);
          last_rest <= 12'((19'd2 << sum_high) - {1'b0, weight_sum});
          bound_weight <= 4'd0;
          bound_sum <= 12'd0;
        end

        BOUNDS: begin
          if (bound_weight == 4'd0) begin
            bound_weight <= 4'd1;
          end else if (bound_weight != 4'd12) begin
            bound_weight <= bound_weight + 4'd1;
            if (bound_weight != 4'd1) begin
              region_start[4'(bound_weight)] <= bound_sum;
            end
            bound_sum <= bound_sum + 12'({3'd0, bound_count} << bound_shift);
          end else begin
            case (scale)
              4'd0: begin
                small_bound[1] <= region_start[2];
                small_bound[2] <= region_start[3];
                small_bound[3] <= region_start[4];
              end
              4'd1: begin
                small_bound[1] <= 12'd0;
                small_bound[2] <= region_start[2];
                small_bound[3] <= region_start[3];
              end
              4'd2: begin
                small_bound[1] <= 12'd0;
                small_bound[2] <= 12'd0;
                small_bound[3] <= region_start[2];
              end
              default: begin
                small_bound[1] <= 12'd0;
                small_bound[2] <= 12'd0;
                small_bound[3] <= 12'd0;
              end
            endcase
            fill_word <= 9'd0;
          end
        end

        FILL: begin
          if (!fill_word[8]) begin
            fill_word <= fill_word + 9'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // fill pipeline

  always_ff @(posedge clk) begin
    if (active && state == BOUNDS) begin
      list_offset <= 3'd0;
    end
    if (active && state == FILL) begin
      first_word <= fill_word[7:0];
      first_small <= word_entry < small_bound[3];
      first_span_log <= word_region - 4'd1 + scale;
      first_lane_one <= clamp_lane(small_bound[1], word_entry);
      first_lane_two <= clamp_lane(small_bound[2], word_entry);

      second_word <= first_word;
      second_consume <= first_small ? word_consume : {3'd0, span_last};
      for (int j = 0; j < 8; j++) begin
        second_offset[j] <= lane_offset[j];
        second_length[j] <= lane_length[j];
      end

      if (second_valid) begin
        list_offset <= list_offset_next[2:0];
        table_address <= second_word;
        for (int j = 0; j < 8; j++) begin
          table_data[16*j +: 16] <= lane_entry[j];
        end
      end
    end
  end

  assign huffman_done = table_write && (table_address == 8'd255);
  // a prefetch still in flight keeps the clock running, or its grant is missed behind the gate
  assign huffman_busy = active || fetch_pending || fetch_outstanding;

endmodule
