module sequence_executor
  import zstd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_start,
  input  logic frame_abort,

  input  logic block_start,
  input  logic [11:0] literals_size,
  input  logic literals_four,
  input  logic [3:0] decoder_start,
  input  logic [3:0][11:0] literals_written,

  input  logic queue_valid,
  output logic queue_ready,
  input  logic [16:0] literal_length,
  input  logic [16:0] match_length,
  input  logic [16:0] offset,
  input  logic last,

  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,

  output logic window_read_enable,
  output logic [6:0] window_read_address,
  input  logic [63:0] window_read_data0,
  input  logic [63:0] window_read_data1,
  output logic window_write_enable,
  output logic [6:0] window_write_address,
  output logic [63:0] window_write_data0,
  output logic [63:0] window_write_data1,
  output logic [63:0] window_write_mask0,
  output logic [63:0] window_write_mask1,

  output logic out_valid,
  input  logic out_ready,
  output logic [8*COPY_BYTES-1:0] out_data,
  output logic [$clog2(COPY_BYTES+1)-1:0] out_count,

  output logic [11:0] frame_bytes,
  output logic block_done,
  output logic busy,
  output logic exec_error,
  output logic [3:0] exec_error_code
);

  localparam int BYTES = COPY_BYTES;
  localparam int INDEX_BITS = $clog2(BYTES);
  localparam int COUNT_BITS = $clog2(BYTES + 1);
  localparam int HISTORY_BYTES = 32;
  localparam int LITERAL_VISIBLE = (BYTES > 8) ? 3 : 2;
  localparam int LITERAL_SLOTS = LITERAL_VISIBLE + 2;
  localparam int PAIR_SLOTS = (BYTES > 8) ? 4 : 3;
  localparam int RECORD_SLOTS = 2;

  typedef enum logic [2:0] {
    IDLE,
    SETUP_SIZE,
    SETUP_WORDS,
    SETUP_STREAMS,
    RUN,
    DRAIN,
    FAILED
  } state_t;

  typedef enum logic [1:0] {
    PHASE_NONE,
    PHASE_LITERAL,
    PHASE_MATCH,
    PHASE_FAIL
  } phase_t;

  state_t state;
  phase_t phase;
  logic flush;
  logic entry_closes_block;
  logic block_closing;

  assign flush = frame_abort || frame_start;

  // block layout
  logic [11:0] block_size;
  logic block_four;
  logic [9:0] stream_size;
  logic [6:0] region_words;
  logic [11:0] last_length;
  logic [8:0] single_words;
  logic [6:0] last_words;

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_size <= literals_size;
      block_four <= literals_four;
    end
    if (state == SETUP_SIZE) begin
      stream_size <= 10'((13'(block_size) + 13'd3) >> 2);
    end
    if (state == SETUP_WORDS) begin
      region_words <= 7'((11'(stream_size) + 11'd7) >> 3);
      single_words <= 9'((13'(block_size) + 13'd7) >> 3);
      if (block_size >= 12'(3 * stream_size)) begin
        last_length <= block_size - 12'(3 * stream_size);
      end else begin
        last_length <= '0;
      end
    end
    if (state == SETUP_STREAMS) begin
      last_words <= 7'((13'(last_length) + 13'd7) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (block_start) begin
            state <= SETUP_SIZE;
          end
        end
        SETUP_SIZE: state <= SETUP_WORDS;
        SETUP_WORDS: state <= SETUP_STREAMS;
        SETUP_STREAMS: state <= RUN;
        RUN: begin
          if (block_closing) begin
            state <= DRAIN;
          end else if (phase == PHASE_FAIL && !out_valid) begin
            state <= FAILED;
          end
        end
        DRAIN: begin
          if (!out_valid) begin
            state <= IDLE;
          end
        end
        default: state <= state;
      endcase
    end
  end

  assign busy = state != IDLE;
  assign exec_error = state == FAILED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= state == DRAIN && !out_valid && !flush;
    end
  end

  // a stream opens two cycles after its decoder starts, because the decoder clears its count in the
  // next cycle and the copy here is one cycle later again.
  logic [3:0] start_delay1;
  logic [3:0] start_delay2;
  logic [3:0] stream_open;
  logic [3:0][11:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_delay1 <= '0;
      start_delay2 <= '0;
      stream_open <= '0;
    end else begin
      start_delay1 <= decoder_start;
      start_delay2 <= start_delay1;
      if (block_start) begin
        stream_open <= start_delay2;
      end else begin
        stream_open <= stream_open | start_delay2;
      end
    end
  end

  always_ff @(posedge clk) begin
    written <= literals_written;
  end

  // literal fetch
  logic fetch_active;
  logic [1:0] fetch_stream;
  logic [8:0] fetch_word;
  logic [8:0] fetch_left;
  logic [7:0] fetch_address;
  logic fetch_inflight;
  logic fetch_granted;
  logic [2:0] literal_count;
  logic [2:0] literal_head;
  logic [2:0] literal_tail;
  logic [1:0] literal_pop;
  logic literal_push;
  logic [LITERAL_SLOTS-1:0][63:0] literal_slot;

  assign read_request = fetch_active
                     && stream_open[fetch_stream]
                     && written[fetch_stream] > {fetch_word, 3'b000}
                     && 4'(literal_count) + 4'(fetch_inflight) < 4'(LITERAL_SLOTS);
  assign read_address = fetch_address;
  assign fetch_granted = read_request && read_grant;
  assign literal_push = read_valid && fetch_inflight;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_active <= 1'b0;
      fetch_inflight <= 1'b0;
    end else begin
      fetch_inflight <= fetch_granted;
      if (state == SETUP_STREAMS) begin
        fetch_active <= block_four ? region_words != 0 : single_words != 0;
      end else if (fetch_granted && fetch_left == 9'd1) begin
        if (!block_four || fetch_stream == 2'd3) begin
          fetch_active <= 1'b0;
        end else if (fetch_stream == 2'd2 && last_words == 0) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  // stream k starts at word k * region_words, right after the words of stream k - 1, and the address
  // only counts up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stream <= '0;
      fetch_word <= '0;
      fetch_address <= '0;
      fetch_left <= '0;
    end else if (state == SETUP_STREAMS) begin
      fetch_stream <= '0;
      fetch_word <= '0;
      fetch_address <= '0;
      fetch_left <= block_four ? 9'(region_words) : single_words;
    end else if (fetch_granted) begin
      fetch_address <= fetch_address + 8'd1;
      if (fetch_left == 9'd1) begin
        fetch_stream <= fetch_stream + 2'd1;
        fetch_word <= '0;
        fetch_left <= fetch_stream == 2'd2 ? 9'(last_words) : 9'(region_words);
      end else begin
        fetch_word <= fetch_word + 9'd1;
        fetch_left <= fetch_left - 9'd1;
      end
    end
  end

  // match records for the window fetch
  logic [RECORD_SLOTS-1:0] record_valid;
  logic [6:0] record_pair [RECORD_SLOTS];
  logic [6:0] record_last [RECORD_SLOTS];
  logic record_push;
  logic record_pop;
  logic [6:0] push_first_pair;
  logic [6:0] push_last_pair;

  // window fetch and pair registers
  // a pair is read only after the cycle in which it was written, and a match close behind the output
  // waits for the writer instead of reading a stale pair.
  logic [7:0] written_pairs;
  logic [7:0] readable_pairs;
  logic pair_inflight;
  logic [2:0] pair_count;
  logic [1:0] pair_head;
  logic [1:0] pair_tail;
  logic [1:0] pair_pop;
  logic [PAIR_SLOTS-1:0][127:0] pair_slot;

  assign window_read_enable = record_valid[0]
                           && 4'(pair_count) + 4'(pair_inflight) < 4'(PAIR_SLOTS)
                           && {1'b0, record_pair[0]} < readable_pairs;
  assign window_read_address = record_pair[0];
  assign record_pop = window_read_enable && record_pair[0] == record_last[0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      record_valid <= '0;
      pair_inflight <= 1'b0;
    end else begin
      pair_inflight <= window_read_enable;
      if (record_pop) begin
        record_valid[0] <= record_valid[1] || record_push;
        record_valid[1] <= record_valid[1] && record_push;
      end else if (record_push) begin
        record_valid[0] <= 1'b1;
        record_valid[1] <= record_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pair <= '{default: '0};
      record_last <= '{default: '0};
    end else if (record_pop) begin
      if (record_valid[1]) begin
        record_pair[0] <= record_pair[1];
        record_last[0] <= record_last[1];
      end else begin
        record_pair[0] <= push_first_pair;
        record_last[0] <= push_last_pair;
      end
      record_pair[1] <= push_first_pair;
      record_last[1] <= push_last_pair;
    end else begin
      if (window_read_enable) begin
        record_pair[0] <= record_pair[0] + 7'd1;
      end
      if (record_push && !record_valid[0]) begin
        record_pair[0] <= push_first_pair;
        record_last[0] <= push_last_pair;
      end
      if (record_push && record_valid[0]) begin
        record_pair[1] <= push_first_pair;
        record_last[1] <= push_last_pair;
      end
    end
  end

  // each chunk size is kept as a cap and a flag for a value of at most BYTES, to keep wide compares
  // out of the end tests.
  function automatic logic [COUNT_BITS:0] size_of(input logic [11:0] value);
    if (value <= 12'(BYTES)) begin
      return {1'b1, COUNT_BITS'(value)};
    end
    return {1'b0, COUNT_BITS'(BYTES)};
  endfunction

  // queue entry
  logic entry_valid;
  logic [16:0] entry_literals;
  logic [16:0] entry_matches;
  logic [16:0] entry_offset;
  logic entry_last;
  logic entry_move;
  logic decode_halted;
  logic [11:0] decode_position;
  logic [11:0] literals_clamped;
  logic [11:0] matches_clamped;
  logic [13:0] match_end;

  // entry under check
  logic check_valid;
  logic [11:0] check_literals;
  logic [11:0] check_matches;
  logic [16:0] check_offset;
  logic check_last;
  logic check_window;
  logic [12:0] check_literal_end;
  logic [13:0] check_match_end;
  logic [10:0] check_source_first;
  logic check_move;
  logic [10:0] source_last;
  logic [6:0] last_pair;
  logic offset_bad;
  logic fail_literal;
  logic fail_match;
  logic [BYTES-1:0][INDEX_BITS-1:0] select_pattern;

  // decoded entry
  logic decoded_valid;
  logic [11:0] decoded_literals;
  logic [11:0] decoded_matches;
  logic [COUNT_BITS:0] decoded_literals_size;
  logic [COUNT_BITS:0] decoded_matches_size;
  logic decoded_last;
  logic decoded_window;
  logic [4:0] decoded_source;
  logic [BYTES-1:0][INDEX_BITS-1:0] decoded_select;
  logic decoded_fail_literal;
  logic decoded_fail_match;
  logic [3:0] decoded_fail_code;
  logic decoded_take;

  assign check_move = check_valid
                   && !decoded_valid
                   && !decode_halted
                   && (!check_window || !record_valid[RECORD_SLOTS-1]);
  assign entry_move = entry_valid && !decode_halted && (!check_valid || check_move);
  assign queue_ready = !entry_valid || entry_move;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_valid <= 1'b0;
    end else if (queue_valid && queue_ready) begin
      entry_valid <= 1'b1;
    end else if (entry_move) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_valid && queue_ready) begin
      entry_literals <= literal_length;
      entry_matches <= match_length;
      entry_offset <= offset;
      entry_last <= last;
    end
  end

  // entry ends
  assign literals_clamped = |entry_literals[16:12] ? 12'hfff : entry_literals[11:0];
  assign matches_clamped = |entry_matches[16:12] ? 12'hfff : entry_matches[11:0];
  assign match_end = 14'(decode_position) + 14'(literals_clamped) + 14'(matches_clamped);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decode_position <= '0;
    end else if (entry_move) begin
      decode_position <= match_end[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check_valid <= 1'b0;
    end else if (entry_move) begin
      check_valid <= 1'b1;
    end else if (check_move) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_move) begin
      check_literals <= literals_clamped;
      check_matches <= matches_clamped;
      check_offset <= entry_offset;
      check_last <= entry_last;
      check_window <= entry_offset > 17'(HISTORY_BYTES) && entry_matches != 0;
      check_literal_end <= 13'(decode_position) + 13'(literals_clamped);
      check_match_end <= match_end;
      check_source_first <= 11'(decode_position) + 11'(literals_clamped) - 11'(entry_offset);
    end
  end

  // entry checks
  assign source_last = 11'(check_match_end) - 11'(check_offset) - 11'd1;
  assign last_pair = 7'(source_last >> 4);
  assign offset_bad = check_offset == 0 || check_offset > 17'(check_literal_end);
  assign fail_literal = check_literal_end > 13'(FRAME_BYTES);
  assign fail_match = (check_matches != 0 || !check_last) && (offset_bad || check_match_end > 14'(FRAME_BYTES));
  assign record_push = check_move && check_window && !fail_literal && !fail_match;
  assign push_first_pair = check_source_first[10:4];
  assign push_last_pair = last_pair;

  // byte j of an overlapping match repeats byte j mod offset of its source
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      select_pattern[j] = INDEX_BITS'(j);
      for (int distance = 1; distance < BYTES; distance++) begin
        if (check_offset == 17'(distance)) begin
          select_pattern[j] = INDEX_BITS'(j % distance);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decoded_valid <= 1'b0;
      decode_halted <= 1'b0;
    end else if (check_move) begin
      decoded_valid <= 1'b1;
      decode_halted <= fail_literal || fail_match;
    end else if (decoded_take) begin
      decoded_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_move) begin
      decoded_literals <= check_literals;
      decoded_matches <= check_matches;
      decoded_literals_size <= size_of(check_literals);
      decoded_matches_size <= size_of(check_matches);
      decoded_last <= check_last;
      decoded_window <= check_window;
      decoded_source <= check_source_first[4:0];
      decoded_select <= select_pattern;
      decoded_fail_literal <= fail_literal;
      decoded_fail_match <= fail_match;
      decoded_fail_code <= fail_literal || !offset_bad ? ERR_OUTPUT_OVERFLOW : ERR_OFFSET;
    end
  end

  // current entry
  logic [11:0] current_literals;
  logic [11:0] current_matches;
  logic current_last;
  logic current_window;
  logic [4:0] current_source;
  // copies of current_source and consume_low drive the byte selects, to keep their fanout off the
  // control path.
  logic [4:0] source_shift;
  logic [BYTES-1:0][INDEX_BITS-1:0] current_select;
  logic current_fail_match;
  logic [3:0] current_fail_code;

  // literal consumer
  logic [1:0] consume_stream;
  logic [11:0] consume_left;
  logic [2:0] consume_low;
  logic [2:0] literal_shift;
  logic [11:0] consume_next;

  // frame position and recent bytes
  // matches with an offset up to 32 copy from these registers and never read the window.
  logic [11:0] position;
  logic [HISTORY_BYTES-1:0] history_start;
  logic [INDEX_BITS-1:0] place_low;
  logic [BYTES-1:0] count_mask;
  logic [HISTORY_BYTES-1:0] history_write;
  logic [HISTORY_BYTES-1:0][7:0] history;

  // chunk size
  logic literals_small;
  logic stream_small;
  logic matches_small;
  logic [COUNT_BITS-1:0] literals_cap;
  logic [COUNT_BITS-1:0] stream_cap;
  logic [COUNT_BITS-1:0] matches_cap;
  logic [COUNT_BITS-1:0] count;
  logic [4:0] literal_need;
  logic [4:0] window_need;
  logic [2:0] literal_need_words;
  logic [1:0] window_need_pairs;
  logic stream_end;
  logic literal_part_end;
  logic match_part_end;
  logic finish_on_go;
  logic source_ready;
  logic go;
  logic entry_finish;
  logic load_entry;

  always_comb begin
    if (phase == PHASE_LITERAL) begin
      count = literals_cap < stream_cap ? literals_cap : stream_cap;
    end else begin
      count = matches_cap;
    end
  end

  assign literal_need = 5'(consume_low) + 5'(count);
  assign window_need = 5'(current_source[3:0]) + 5'(count);
  assign literal_need_words = 3'((6'(literal_need) + 6'd7) >> 3);
  assign window_need_pairs = 2'((6'(window_need) + 6'd15) >> 4);
  assign stream_end = stream_small && stream_cap <= literals_cap;
  assign literal_part_end = literals_small && literals_cap <= stream_cap;
  assign match_part_end = matches_small;

  always_comb begin
    if (phase == PHASE_LITERAL) begin
      source_ready = literal_count >= literal_need_words;
    end else if (current_window) begin
      source_ready = pair_count >= 3'(window_need_pairs);
    end else begin
      source_ready = 1'b1;
    end
  end

  assign go = state == RUN
           && (phase == PHASE_LITERAL || phase == PHASE_MATCH)
           && count != 0
           && source_ready
           && (!out_valid || out_ready);

  assign literal_pop = go && phase == PHASE_LITERAL
                     ? (stream_end ? 2'(literal_need_words) : 2'(literal_need >> 3))
                     : '0;
  assign pair_pop = go && phase == PHASE_MATCH && current_window
                  ? (match_part_end ? window_need_pairs : 2'(window_need >> 4))
                  : '0;

  always_comb begin
    if (phase == PHASE_LITERAL) begin
      finish_on_go = literal_part_end && matches_small && matches_cap == 0 && !current_fail_match;
    end else begin
      finish_on_go = match_part_end;
    end
  end

  assign entry_finish = go && finish_on_go;
  assign entry_closes_block = (entry_finish && current_last)
                           || (load_entry && !decoded_fail_literal && !decoded_fail_match
                               && decoded_literals == 0 && decoded_matches == 0 && decoded_last);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      block_closing <= 1'b0;
    end else begin
      block_closing <= entry_closes_block;
    end
  end

  assign load_entry = state == RUN
                   && !block_closing
                   && decoded_valid
                   && (phase == PHASE_NONE || (entry_finish && !current_last));
  assign decoded_take = load_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      phase <= PHASE_NONE;
    end else if (load_entry) begin
      if (decoded_fail_literal) begin
        phase <= PHASE_FAIL;
      end else if (decoded_literals != 0) begin
        phase <= PHASE_LITERAL;
      end else if (decoded_fail_match) begin
        phase <= PHASE_FAIL;
      end else if (decoded_matches != 0) begin
        phase <= PHASE_MATCH;
      end else begin
        phase <= PHASE_NONE;
      end
    end else if (entry_finish) begin
      phase <= PHASE_NONE;
    end else if (go && phase == PHASE_LITERAL && literal_part_end) begin
      phase <= current_fail_match ? PHASE_FAIL : PHASE_MATCH;
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry) begin
      current_last <= decoded_last;
      current_window <= decoded_window;
      current_select <= decoded_select;
      current_fail_match <= decoded_fail_match;
      current_fail_code <= decoded_fail_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_literals <= '0;
      current_matches <= '0;
      {literals_small, literals_cap} <= '0;
      {matches_small, matches_cap} <= '0;
      current_source <= '0;
      source_shift <= '0;
    end else if (load_entry) begin
      current_literals <= decoded_literals;
      current_matches <= decoded_matches;
      {literals_small, literals_cap} <= decoded_literals_size;
      {matches_small, matches_cap} <= decoded_matches_size;
      current_source <= decoded_source;
      source_shift <= decoded_source;
    end else if (go) begin
      if (phase == PHASE_LITERAL) begin
        current_literals <= current_literals - 12'(count);
        {literals_small, literals_cap} <= size_of(current_literals - 12'(count));
      end else begin
        current_matches <= current_matches - 12'(count);
        {matches_small, matches_cap} <= size_of(current_matches - 12'(count));
        current_source <= current_source + 5'(count);
        source_shift <= source_shift + 5'(count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      exec_error_code <= ERR_NONE;
    end else if (state == RUN && phase == PHASE_FAIL && !out_valid) begin
      exec_error_code <= current_fail_code;
    end
  end

  always_comb begin
    if (state == SETUP_STREAMS) begin
      consume_next = block_four ? 12'(stream_size) : block_size;
    end else if (stream_end) begin
      consume_next = consume_stream == 2'd2 ? last_length : 12'(stream_size);
    end else begin
      consume_next = consume_left - 12'(count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_left <= '0;
      {stream_small, stream_cap} <= '0;
    end else if (state == SETUP_STREAMS || (go && phase == PHASE_LITERAL)) begin
      consume_left <= consume_next;
      {stream_small, stream_cap} <= size_of(consume_next);
    end
    if (!rst_n || state == SETUP_STREAMS) begin
      consume_stream <= '0;
      consume_low <= '0;
      literal_shift <= '0;
    end else if (go && phase == PHASE_LITERAL) begin
      if (stream_end) begin
        consume_stream <= consume_stream + 2'd1;
        consume_low <= '0;
        literal_shift <= '0;
      end else begin
        consume_low <= consume_low + 3'(count);
        literal_shift <= literal_shift + 3'(count);
      end
    end
  end

  // literal words, a ring so that a pop only moves the head
  always_ff @(posedge clk) begin
    if (!rst_n || flush || state == SETUP_STREAMS) begin
      literal_count <= '0;
      literal_head <= '0;
      literal_tail <= '0;
    end else begin
      literal_count <= literal_count - 3'(literal_pop) + 3'(literal_push);
      if (4'(literal_head) + 4'(literal_pop) >= 4'(LITERAL_SLOTS)) begin
        literal_head <= 3'(4'(literal_head) + 4'(literal_pop) - 4'(LITERAL_SLOTS));
      end else begin
        literal_head <= literal_head + 3'(literal_pop);
      end
      if (literal_push) begin
        literal_tail <= literal_tail == 3'(LITERAL_SLOTS - 1) ? '0 : literal_tail + 3'd1;
      end
    end
  end

  // a gate for each slot opens for a push into it, in place of a hold multiplexer; each slot is a register
  // of its own block, so that no tool reads the slots as a memory
  for (genvar i = 0; i < LITERAL_SLOTS; i++) begin : g_literal_slot
    logic slot_clk;

    clock_gate u_clock_gate_literal_slot (
      .clk         (clk),
      .enable      ((literal_push && literal_tail == 3'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [63:0] slot;

    always_ff @(posedge slot_clk) begin
      slot <= read_data;
    end

    assign literal_slot[i] = slot;
  end

  // window pairs, also a ring
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_count <= '0;
      pair_head <= '0;
      pair_tail <= '0;
    end else begin
      pair_count <= pair_count - 3'(pair_pop) + 3'(pair_inflight);
      if (3'(pair_head) + 3'(pair_pop) >= 3'(PAIR_SLOTS)) begin
        pair_head <= 2'(3'(pair_head) + 3'(pair_pop) - 3'(PAIR_SLOTS));
      end else begin
        pair_head <= pair_head + pair_pop;
      end
      if (pair_inflight) begin
        pair_tail <= pair_tail == 2'(PAIR_SLOTS - 1) ? '0 : pair_tail + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < PAIR_SLOTS; i++) begin : g_pair_slot
    logic slot_clk;

    clock_gate u_clock_gate_pair_slot (
      .clk         (clk),
      .enable      ((pair_inflight && pair_tail == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] slot;

    always_ff @(posedge slot_clk) begin
      slot <= {window_read_data1, window_read_data0};
    end

    assign pair_slot[i] = slot;
  end

  // chunk data
  logic [8*8*LITERAL_VISIBLE-1:0] literal_view;
  logic [8*BYTES-1:0] literal_bytes;
  logic [255:0] pair_view;
  logic [8*BYTES-1:0] window_bytes;
  logic [BYTES+14:0][7:0] rotate16;
  logic [BYTES+6:0][7:0] rotate8;
  logic [BYTES+2:0][7:0] rotate4;
  logic [BYTES:0][7:0] rotate2;
  logic [BYTES-1:0][7:0] recent_source;
  logic [BYTES-1:0][7:0] recent_bytes;
  logic [BYTES-1:0][7:0] chunk;
  logic [BYTES-1:0][7:0] chunk_placed;

  always_comb begin
    for (int i = 0; i < LITERAL_VISIBLE; i++) begin
      literal_view[64*i +: 64] = literal_slot[(int'(literal_head) + i) % LITERAL_SLOTS];
    end
  end

  assign literal_bytes = (8*BYTES)'(literal_view >> {literal_shift, 3'b000});
  assign pair_view = {pair_slot[(int'(pair_head) + 1) % PAIR_SLOTS], pair_slot[pair_head]};
  assign window_bytes = (8*BYTES)'(pair_view >> {source_shift[3:0], 3'b000});

  // history rotated to the source
  always_comb begin
    for (int k = 0; k < BYTES + 15; k++) begin
      rotate16[k] = source_shift[4] ? history[(k + 16) % HISTORY_BYTES] : history[k];
    end
    for (int k = 0; k < BYTES + 7; k++) begin
      rotate8[k] = source_shift[3] ? rotate16[k + 8] : rotate16[k];
    end
    for (int k = 0; k < BYTES + 3; k++) begin
      rotate4[k] = source_shift[2] ? rotate8[k + 4] : rotate8[k];
    end
    for (int k = 0; k < BYTES + 1; k++) begin
      rotate2[k] = source_shift[1] ? rotate4[k + 2] : rotate4[k];
    end
    for (int k = 0; k < BYTES; k++) begin
      recent_source[k] = source_shift[0] ? rotate2[k + 1] : rotate2[k];
    end
  end

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      recent_bytes[j] = recent_source[current_select[j]];
    end
  end

  always_comb begin
    if (phase == PHASE_LITERAL) begin
      chunk = literal_bytes;
    end else if (current_window) begin
      chunk = window_bytes;
    end else begin
      chunk = recent_bytes;
    end
  end

  // chunk byte j goes to history slot (position + j) mod 32
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      chunk_placed[j] = chunk[INDEX_BITS'(j) - place_low];
    end
  end

  // history_start (one-hot on the slot of the position) and place_low (the low position bits) keep
  // the position register and its compares out of the history enables.
  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      count_mask[k] = COUNT_BITS'(k) < count;
    end
    for (int i = 0; i < HISTORY_BYTES; i++) begin
      history_write[i] = 1'b0;
      for (int k = 0; k < BYTES; k++) begin
        if (count_mask[k] && history_start[(i - k + HISTORY_BYTES) % HISTORY_BYTES]) begin
          history_write[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HISTORY_BYTES; i++) begin
      if (go && history_write[i]) begin
        history[i] <= chunk_placed[i % BYTES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      position <= '0;
      history_start <= HISTORY_BYTES'(1);
      place_low <= '0;
    end else if (go) begin
      position <= position + 12'(count);
      history_start <= HISTORY_BYTES'({history_start, history_start} >> (HISTORY_BYTES - int'(count)));
      place_low <= place_low + INDEX_BITS'(count);
    end
  end

  assign frame_bytes = position;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else if (go) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      out_data <= chunk;
      out_count <= count;
    end
  end

  // window writes, whole pairs from the recent bytes
  // the read side keeps its own copy of the pair count, to spare the write data select its fanout.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      written_pairs <= '0;
      readable_pairs <= '0;
    end else if (window_write_enable) begin
      written_pairs <= written_pairs + 8'd1;
      readable_pairs <= readable_pairs + 8'd1;
    end
  end

  assign window_write_enable = position[11:4] != written_pairs;
  assign window_write_address = written_pairs[6:0];
  assign window_write_data0 = written_pairs[0] ? history[23:16] : history[7:0];
  assign window_write_data1 = written_pairs[0] ? history[31:24] : history[15:8];
  assign window_write_mask0 = '1;
  assign window_write_mask1 = '1;

  // window reads only address pairs written in an earlier cycle
  window_read_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !window_read_enable || {1'b0, window_read_address} < written_pairs && readable_pairs == written_pairs);

  history_pointers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    history_start == HISTORY_BYTES'(1) << position[4:0] && place_low == position[INDEX_BITS-1:0]
    && (phase != PHASE_MATCH || source_shift == current_source)
    && (phase != PHASE_LITERAL || literal_shift == consume_low));

  // the bytes that a chunk overwrites in the history are in the window by the end of the cycle
  history_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !go || 13'(position) + 13'(count) <= 13'({written_pairs + 8'(window_write_enable), 4'b0000}) + 13'(HISTORY_BYTES));

endmodule
