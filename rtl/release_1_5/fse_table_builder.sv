module fse_table_builder
  import zstd_pkg::*;
#(
  parameter int KIND = 0,
  localparam int WORD_BITS = (KIND == 1) ? 32 : 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      frame_start,
  input  logic                      frame_abort,

  input  logic                      start,
  input  logic [1:0]                mode,
  input  logic [11:0]               address,
  input  logic [11:0]               block_end,
  input  logic [11:0]               sequence_count,
  input  logic                      tables_in_use,
  output logic                      done,
  output logic [11:0]               end_address,
  output logic [3:0]                accuracy_log,
  output logic                      error,
  output logic                      busy,

  output logic                      read_request,
  output logic [7:0]                read_address,
  input  logic                      read_grant,
  input  logic                      read_valid,
  input  logic [63:0]               read_data,

  output logic                      table_enable,
  output logic                      table_write,
  output logic [7:0]                table_address,
  output logic [WORD_BITS-1:0]      table_write_data,
  input  logic [WORD_BITS-1:0]      table_read_data,

  input  logic                      lookup_enable,
  input  logic [7:0]                lookup_address
);

  localparam int MAX_LOG = (KIND == 1) ? 8 : 9;
  localparam int SYMBOLS = (KIND == 0) ? 36 : (KIND == 1) ? 32 : 53;
  localparam int DEFAULT_LOG = (KIND == 1) ? 5 : 6;
  localparam int DEFAULT_SYMBOLS = (KIND == 0) ? 36 : (KIND == 1) ? 29 : 53;
  localparam int INDEX_BITS = (KIND == 1) ? 5 : 6;

  typedef enum logic [3:0] {
    IDLE,
    RLE_READ,
    RLE_WRITE,
    DEFAULT_LOAD,
    DESCRIBE,
    ZERO_RUN,
    SEEK,
    SPREAD,
    WALK,
    FINISH,
    FAILED
  } state_t;

  state_t state;

  // predefined distributions, -1 as 0
  function automatic logic [3:0] default_count(input logic [5:0] symbol);
    logic [3:0] value;
    value = 4'd1;
    if (KIND == 0) begin
      case (symbol)
        6'd0: value = 4'd4;
        6'd1, 6'd25: value = 4'd3;
        6'd13, 6'd14, 6'd15, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31: value = 4'd1;
        6'd32, 6'd33, 6'd34, 6'd35: value = 4'd0;
        default: value = 4'd2;
      endcase
    end else if (KIND == 1) begin
      case (symbol)
        6'd6, 6'd7, 6'd8: value = 4'd2;
        6'd24, 6'd25, 6'd26, 6'd27, 6'd28: value = 4'd0;
        default: value = 4'd1;
      endcase
    end else begin
      case (symbol)
        6'd1: value = 4'd4;
        6'd2: value = 4'd3;
        6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8: value = 4'd2;
        default: value = (symbol >= 6'd46) ? 4'd0 : 4'd1;
      endcase
    end
    return value;
  endfunction

  function automatic logic [3:0] high_bit(input logic [9:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // per-symbol counts, later the walk counters
  localparam logic [9:0] LESS_THAN_ONE = 10'h3FF;

  logic [9:0] symbol_counts [SYMBOLS];
  logic [5:0] symbol_total;

  logic        count_write;
  logic [5:0]  count_index;
  logic [9:0]  count_value;
  logic [5:0]  count_read_index;
  logic [9:0]  count_read;

  always_ff @(posedge clk) begin
    if (count_write) begin
      symbol_counts[INDEX_BITS'(count_index)] <= count_value;
    end
  end

  assign count_read = symbol_counts[INDEX_BITS'(count_read_index)];

  // description bit reader, least significant bit first
  logic [95:0]  parse_bits;
  logic [6:0]   parse_count;
  logic [14:0]  parse_position;
  logic [7:0]   parse_word;
  logic         parse_first;
  logic         request_pending;
  logic         request_outstanding;

  logic         parse_active;
  logic         word_wanted;
  logic         zero_fill;
  logic         word_merge;
  logic         word_beyond_block;
  logic [3:0]   parse_used;
  logic         parse_step;

  assign parse_active = (state == DESCRIBE) || (state == ZERO_RUN);
  assign word_beyond_block = {1'b0, parse_word, 3'b000} >= block_end;
  assign word_wanted = parse_active && (parse_count <= 7'd32)
                       && !request_pending && !request_outstanding;
  assign zero_fill = word_wanted && word_beyond_block;
  assign word_merge = (parse_active && read_valid && request_outstanding) || zero_fill;

  assign read_request = request_pending;
  assign read_address = (state == RLE_READ) ? address[10:3] : parse_word;

  // distribution decoding
  logic [3:0]  table_log;
  logic [9:0]  remaining;
  logic [3:0]  threshold_log;
  logic [5:0]  symbol_index;
  logic        header_pending;
  logic        previous_zero;
  logic [1:0]  zeros_left;
  logic        flag_pending;

  logic [10:0] threshold;
  logic [10:0] small_limit;
  logic [9:0]  field_short;
  logic [9:0]  field_long;
  logic [9:0]  value_decoded;
  logic [9:0]  remaining_next;
  logic        value_long;

  always_comb begin
    threshold = 11'd1 << threshold_log;
    small_limit = (threshold << 1) - 11'd1 - {1'b0, remaining};
    field_short = parse_bits[9:0] & 10'(threshold - 11'd1);
    field_long = parse_bits[9:0] & 10'((threshold << 1) - 11'd1);
    value_long = {1'b0, field_short} >= small_limit;
    if (!value_long) begin
      value_decoded = field_short;
    end else if ({1'b0, field_long} >= threshold) begin
      value_decoded = field_long - small_limit[9:0];
    end else begin
      value_decoded = field_long;
    end
    if (value_decoded == 10'd0) begin
      remaining_next = remaining - 10'd1;
    end else begin
      remaining_next = remaining - (value_decoded - 10'd1);
    end
  end

  // parse step and bits used
  always_comb begin
    parse_used = 4'd0;
    parse_step = 1'b0;
    if (parse_count >= 7'd10 && !word_merge) begin
      if (state == DESCRIBE) begin
        parse_step = 1'b1;
        if (header_pending) begin
          parse_used = 4'd4;
        end else if (!value_long) begin
          parse_used = threshold_log;
        end else begin
          parse_used = threshold_log + 4'd1;
        end
      end else if (state == ZERO_RUN && flag_pending) begin
        parse_step = 1'b1;
        parse_used = 4'd2;
      end
    end
  end

  // spread and walk
  logic [9:0]  table_size;
  logic [8:0]  table_mask;
  logic [8:0]  spread_step;
  logic [8:0]  high_position;
  logic        wide_table;

  assign table_size = 10'd1 << table_log;
  assign table_mask = 9'(table_size - 10'd1);
  assign spread_step = 9'((table_size >> 1) + (table_size >> 3) + 10'd3);
  assign wide_table = (WORD_BITS == 64) && (table_log == 4'd9);

  // less-than-one states, written as they are decoded
  logic        low_write;
  logic [8:0]  low_position;
  logic [5:0]  low_symbol;

  // In a 512-state table, orbit steps k and k + 256 fall on positions p and p ^ 256, so cursor 0 takes
  // steps 0 to 255 and cursor 1 steps 256 to 511, and each step writes one whole word. The description
  // decoder counts the non-skipped steps of the first half, and SEEK finds cursor 1's first symbol.
  // Position 511 - j is reached at orbit step 149 (j + 1) mod 512.
  localparam int LOW_ORBIT_STRIDE = 149;

  logic [8:0]  first_half_states;
  logic [8:0]  low_orbit_step;

  logic [8:0]  spread_position;
  logic [5:0]  cursor_symbol [2];
  logic [9:0]  cursor_left [2];
  logic        spread_merge;

  logic        cursor_active;
  logic [1:0]  cursor_fetch;
  logic        upper_cursor;
  logic [8:0]  upper_position;
  logic        upper_skipped;
  logic        spread_place;
  logic        spread_read;
  logic        spread_write;
  logic [1:0]  cursor_consume;
  logic        fetch_ahead;
  logic        fetch_taken;
  logic        fetch_cursor;
  logic [5:0]  fetch_symbol;
  logic        fetch_end;
  logic        fetch_normal;
  logic [5:0]  lower_symbol;
  logic [5:0]  upper_symbol;

  // a cursor past the last symbol holds CURSOR_DONE, so the fetch needs no symbol compare
  localparam logic [9:0] CURSOR_DONE = 10'h3FF;

  assign cursor_active = cursor_symbol[0] != symbol_total;
  assign cursor_fetch[0] = cursor_left[0] == 10'd0;
  assign cursor_fetch[1] = wide_table && cursor_left[1] == 10'd0;

  assign upper_cursor = !spread_position[8];
  assign upper_position = wide_table ? {1'b1, spread_position[7:0]} : spread_position;
  assign upper_skipped = upper_position > high_position;
  assign lower_symbol = cursor_symbol[!upper_cursor];
  assign upper_symbol = cursor_symbol[upper_cursor];

  always_comb begin
    spread_place = 1'b0;
    spread_read = 1'b0;
    spread_write = 1'b0;
    cursor_consume = 2'b00;
    if (state == SPREAD && cursor_fetch == 2'b00) begin
      if (wide_table) begin
        if (spread_position != 9'd256) begin
          spread_read = upper_skipped && !spread_merge;
          spread_write = !upper_skipped || spread_merge;
          spread_place = spread_write;
          cursor_consume[upper_cursor] = !upper_skipped;
          cursor_consume[!upper_cursor] = spread_write;
        end
      end else if (cursor_active) begin
        spread_place = 1'b1;
        spread_write = !upper_skipped;
        cursor_consume[0] = !upper_skipped;
      end
    end
  end

  // Count fetch. Where no cursor waits for a count, the next symbol's count is read for a cursor at its
  // last state, and it is taken if that state is placed in this cycle.
  assign fetch_ahead = cursor_fetch == 2'b00;
  assign fetch_cursor = cursor_fetch[0] ? 1'b0 : cursor_fetch[1] ? 1'b1 : cursor_left[0] != 10'd1;
  assign fetch_symbol = cursor_symbol[fetch_cursor] + {5'd0, fetch_ahead};
  assign fetch_taken = !fetch_ahead || (cursor_consume[fetch_cursor] && cursor_left[fetch_cursor] == 10'd1);

  assign fetch_end = fetch_symbol == symbol_total;
  assign fetch_normal = count_read != 10'd0 && count_read != LESS_THAN_ONE;

  // walk, two reads then two writes for each pair of words
  logic [1:0]  walk_phase;
  logic [7:0]  walk_word;
  logic [5:0]  walk_symbol [2];
  logic [5:0]  walk_upper_symbol [2];
  logic        walk_slot;

  assign walk_slot = walk_phase[0];

  // table entries of the walk
  logic [5:0]  entry_symbol;
  logic [9:0]  entry_state;
  logic [3:0]  entry_bits;
  logic [9:0]  entry_shifted;
  logic [8:0]  entry_baseline;
  logic [31:0] entry_word;

  logic [5:0]  upper_entry_symbol;
  logic [9:0]  upper_read;
  logic [9:0]  upper_entry_state;
  logic [3:0]  upper_entry_bits;
  logic [9:0]  upper_entry_shifted;
  logic [8:0]  upper_entry_baseline;
  logic [31:0] upper_entry_word;

  assign entry_symbol = walk_symbol[walk_slot];
  assign entry_state = (count_read == LESS_THAN_ONE) ? 10'd1 : count_read;
  assign entry_bits = table_log - high_bit(entry_state);
  assign entry_shifted = entry_state << entry_bits;
  assign entry_baseline = 9'(entry_shifted - table_size);
  assign entry_word = {7'd0, entry_baseline, 4'd0, entry_bits, 2'd0, entry_symbol};

  assign upper_entry_symbol = walk_upper_symbol[walk_slot];
  assign upper_entry_state = (upper_read == LESS_THAN_ONE) ? 10'd1 : upper_read;
  assign upper_entry_bits = table_log - high_bit(upper_entry_state);
  assign upper_entry_shifted = upper_entry_state << upper_entry_bits;
  assign upper_entry_baseline = 9'(upper_entry_shifted - table_size);
  assign upper_entry_word = {7'd0, upper_entry_baseline, 4'd0, upper_entry_bits, 2'd0, upper_entry_symbol};

  always_comb begin
    case (state)
      WALK: count_read_index = entry_symbol;
      SEEK: count_read_index = cursor_symbol[1];
      default: count_read_index = fetch_symbol;
    endcase
  end

  // count array writes
  always_comb begin
    count_write = 1'b0;
    count_index = symbol_index;
    count_value = 10'd0;
    case (state)
      DEFAULT_LOAD: begin
        count_write = 1'b1;
        count_value = (default_count(symbol_index) == 4'd0) ? LESS_THAN_ONE : {6'd0, default_count(symbol_index)};
      end
      DESCRIBE: begin
        count_write = parse_step && !header_pending;
        count_value = (value_decoded == 10'd0) ? LESS_THAN_ONE : value_decoded - 10'd1;
      end
      ZERO_RUN: begin
        count_write = !flag_pending && zeros_left != 2'd0 && symbol_index < 6'(SYMBOLS);
      end
      WALK: begin
        count_write = walk_phase[1];
        count_index = entry_symbol;
        count_value = entry_state + 10'd1;
      end
      default: begin
      end
    endcase
  end

  // Upper-half counters of a 512-state table. They are loaded with the counts, the spread adds each
  // symbol's lower-half states, and the walk then counts on from there in the same pass as the lower half.
  if (WORD_BITS == 64) begin : g_upper
    logic [9:0] upper_counts [SYMBOLS];
    logic       upper_write;
    logic [5:0] upper_index;
    logic [5:0] upper_read_index;
    logic [9:0] upper_value;
    logic       load_write;
    logic [5:0] load_index;
    logic [9:0] load_value;

    // the counts are loaded a cycle late to keep the description decoder's loop short
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_write <= 1'b0;
      end else begin
        load_write <= count_write && state != WALK;
      end
      load_index <= count_index;
      load_value <= count_value;
    end

    assign upper_read_index = (state == WALK) ? upper_entry_symbol : lower_symbol;
    assign upper_read = upper_counts[INDEX_BITS'(upper_read_index)];

    // a symbol of the spread's lower half is never a less-than-one symbol, so both steps count on alike
    always_comb begin
      if (state == SPREAD || state == WALK) begin
        upper_write = wide_table && (state == SPREAD ? spread_write : walk_phase[1]);
        upper_index = upper_read_index;
        upper_value = upper_entry_state + 10'd1;
      end else begin
        upper_write = load_write;
        upper_index = load_index;
        upper_value = load_value;
      end
    end

    always_ff @(posedge clk) begin
      if (upper_write) begin
        upper_counts[INDEX_BITS'(upper_index)] <= upper_value;
      end
    end
  end else begin : g_no_upper
    assign upper_read = 10'd0;
  end

  // memory port
  always_comb begin
    table_enable = 1'b0;
    table_write = 1'b0;
    table_address = 8'd0;
    table_write_data = '0;
    case (state)
      IDLE, FAILED: begin
        table_enable = lookup_enable;
        table_address = lookup_address;
      end
      RLE_WRITE: begin
        table_enable = 1'b1;
        table_write = 1'b1;
        table_write_data = WORD_BITS'({2'd0, parse_bits[5:0]});
      end
      DEFAULT_LOAD, DESCRIBE, ZERO_RUN, SEEK: begin
        table_enable = low_write;
        table_write = 1'b1;
        table_address = low_position[7:0];
        table_write_data = WORD_BITS'({26'd0, low_symbol}) << {low_position[8], 5'd0};
      end
      SPREAD: begin
        if (low_write) begin
          table_enable = 1'b1;
          table_write = 1'b1;
          table_address = low_position[7:0];
          table_write_data = WORD_BITS'({26'd0, low_symbol}) << {low_position[8], 5'd0};
        end else if (spread_write || spread_read) begin
          table_enable = 1'b1;
          table_write = spread_write;
          table_address = spread_position[7:0];
          if (!wide_table) begin
            table_write_data = WORD_BITS'({26'd0, lower_symbol});
          end else if (upper_skipped) begin
            table_write_data = WORD_BITS'({table_read_data[WORD_BITS-1:WORD_BITS-32], 26'd0, lower_symbol});
          end else begin
            table_write_data = WORD_BITS'({26'd0, upper_symbol, 26'd0, lower_symbol});
          end
        end
      end
      WALK: begin
        table_enable = 1'b1;
        table_write = walk_phase[1];
        table_address = walk_word + {7'd0, walk_slot};
        if (wide_table) begin
          table_write_data = WORD_BITS'({upper_entry_word, entry_word});
        end else begin
          table_write_data = WORD_BITS'(entry_word);
        end
      end
      default: begin
      end
    endcase
  end

  // walk capture
  always_ff @(posedge clk) begin
    if (state == WALK && (walk_phase == 2'd1 || walk_phase == 2'd2)) begin
      walk_symbol[walk_phase[1]] <= table_read_data[5:0];
      walk_upper_symbol[walk_phase[1]] <= table_read_data[WORD_BITS-27:WORD_BITS-32];
    end
  end

  // control
  logic table_valid;
  logic [14:0] parse_position_next;
  logic [6:0]  parse_count_after;
  logic [95:0] parse_bits_after;
  logic [63:0] incoming_word;
  logic [6:0]  incoming_bits;

  assign parse_position_next = parse_position + {11'd0, parse_used};
  assign parse_count_after = parse_count - {3'd0, parse_used};
  assign parse_bits_after = parse_bits >> parse_used;

  always_comb begin
    if (parse_first) begin
      incoming_word = read_data >> {address[2:0], 3'b000};
      incoming_bits = 7'd64 - {1'b0, address[2:0], 3'b000};
    end else begin
      incoming_word = read_data;
      incoming_bits = 7'd64;
    end
    if (word_beyond_block) begin
      incoming_word = 64'd0;
    end
  end

  // busy covers the done pulse so that a gated clock can clear it
  // a read still in flight keeps the clock running, or its grant is missed behind the gate
  assign busy = state != IDLE || done || request_pending || request_outstanding;
  assign error = state == FAILED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      table_valid <= 1'b0;
      request_pending <= 1'b0;
      request_outstanding <= 1'b0;
      end_address <= 12'd0;
      accuracy_log <= 4'd0;
      table_log <= 4'd0;
      parse_count <= 7'd0;
      parse_word <= 8'd0;
      parse_first <= 1'b0;
      parse_position <= 15'd0;
      header_pending <= 1'b0;
      flag_pending <= 1'b0;
      previous_zero <= 1'b0;
      zeros_left <= 2'd0;
      remaining <= 10'd0;
      threshold_log <= 4'd0;
      symbol_index <= 6'd0;
      symbol_total <= 6'd0;
      high_position <= 9'd0;
      low_write <= 1'b0;
      low_position <= 9'd0;
      low_symbol <= 6'd0;
      first_half_states <= 9'd0;
      low_orbit_step <= 9'd0;
      spread_merge <= 1'b0;
      spread_position <= 9'd0;
      cursor_symbol[0] <= 6'd0;
      cursor_symbol[1] <= 6'd0;
      cursor_left[0] <= 10'd0;
      cursor_left[1] <= 10'd0;
      walk_phase <= 2'd0;
      walk_word <= 8'd0;
    end else if (frame_abort) begin
      state <= IDLE;
      done <= 1'b0;
      low_write <= 1'b0;
      request_pending <= 1'b0;
      request_outstanding <= 1'b0;
      if (state != IDLE && state != FAILED) begin
        table_valid <= 1'b0;
      end
    end else begin
      done <= 1'b0;
      low_write <= 1'b0;
      if (frame_start) begin
        table_valid <= 1'b0;
      end
      if (read_grant) begin
        request_pending <= 1'b0;
        request_outstanding <= 1'b1;
      end
      if (read_valid) begin
        request_outstanding <= 1'b0;
      end

      // orbit step of each less-than-one position, a cycle after its symbol is decoded
      if (low_write) begin
        low_orbit_step <= low_orbit_step + 9'(LOW_ORBIT_STRIDE);
        if (!low_orbit_step[8]) begin
          first_half_states <= first_half_states - 9'd1;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            end_address <= address;
            if (sequence_count == 12'd0) begin
              done <= 1'b1;
            end else begin
              case (mode)
                TABLE_PREDEFINED: begin
                  done <= 1'b1;
                  table_valid <= 1'b0;
                  table_log <= 4'(DEFAULT_LOG);
                  accuracy_log <= 4'(DEFAULT_LOG);
                  symbol_index <= 6'd0;
                  high_position <= 9'((1 << DEFAULT_LOG) - 1);
                  state <= DEFAULT_LOAD;
                end
                TABLE_RLE: begin
                  table_valid <= 1'b0;
                  accuracy_log <= 4'd0;
                  if (address >= block_end) begin
                    state <= FAILED;
                  end else begin
                    request_pending <= 1'b1;
                    state <= RLE_READ;
                  end
                end
                TABLE_COMPRESSED: begin
                  table_valid <= 1'b0;
                  parse_bits <= 96'd0;
                  parse_count <= 7'd0;
                  parse_first <= 1'b1;
                  parse_word <= address[10:3];
                  parse_position <= {address, 3'b000};
                  header_pending <= 1'b1;
                  previous_zero <= 1'b0;
                  symbol_index <= 6'd0;
                  first_half_states <= 9'd256;
                  low_orbit_step <= 9'(LOW_ORBIT_STRIDE);
                  state <= DESCRIBE;
                end
                default: begin
                  if (table_valid) begin
                    done <= 1'b1;
                  end else begin
                    state <= FAILED;
                  end
                end
              endcase
            end
          end
        end

        RLE_READ: begin
          if (read_valid && request_outstanding) begin
            parse_bits[7:0] <= read_data[{address[2:0], 3'b000} +: 8];
            if (read_data[{address[2:0], 3'b000} +: 8] >= 8'(SYMBOLS)) begin
              state <= FAILED;
            end else begin
              state <= RLE_WRITE;
            end
          end
        end

        RLE_WRITE: begin
          end_address <= address + 12'd1;
          done <= 1'b1;
          table_valid <= 1'b1;
          state <= IDLE;
        end

        DEFAULT_LOAD: begin
          if (default_count(symbol_index) == 4'd0) begin
            high_position <= high_position - 9'd1;
            low_write <= 1'b1;
            low_position <= high_position;
            low_symbol <= symbol_index;
          end
          symbol_index <= symbol_index + 6'd1;
          if (symbol_index == 6'(DEFAULT_SYMBOLS - 1)) begin
            symbol_total <= 6'(DEFAULT_SYMBOLS);
            state <= SPREAD;
          end
        end

        DESCRIBE, ZERO_RUN: begin
          if (word_wanted && !word_beyond_block) begin
            request_pending <= 1'b1;
          end
          if (word_merge) begin
            parse_bits <= parse_bits | ({32'd0, incoming_word} << parse_count);
            parse_count <= parse_count + incoming_bits;
            parse_word <= parse_word + 8'd1;
            parse_first <= 1'b0;
          end else if (parse_step) begin
            parse_bits <= parse_bits_after;
            parse_count <= parse_count_after;
            parse_position <= parse_position_next;
          end

          if (state == DESCRIBE && parse_step) begin
            if (header_pending) begin
              header_pending <= 1'b0;
              table_log <= parse_bits[3:0] + 4'd5;
              accuracy_log <= parse_bits[3:0] + 4'd5;
              remaining <= (10'd1 << (parse_bits[3:0] + 4'd5)) + 10'd1;
              high_position <= 9'((10'd1 << (parse_bits[3:0] + 4'd5)) - 10'd1);
              threshold_log <= parse_bits[3:0] + 4'd5;
              if (parse_bits[3:0] > 4'(MAX_LOG - 5)) begin
                state <= FAILED;
              end
            end else begin
              symbol_index <= symbol_index + 6'd1;
              remaining <= remaining_next;
              threshold_log <= high_bit(remaining_next);
              if (value_decoded == 10'd0) begin
                high_position <= high_position - 9'd1;
                low_write <= 1'b1;
                low_position <= high_position;
                low_symbol <= symbol_index;
              end
              if (remaining_next <= 10'd1) begin
                symbol_total <= symbol_index + 6'd1;
                end_address <= 12'((parse_position_next + 15'd7) >> 3);
                if (remaining_next != 10'd1 || parse_position_next > {block_end, 3'b000}) begin
                  state <= FAILED;
                end else begin
                  done <= 1'b1;
                  state <= wide_table ? SEEK : SPREAD;
                end
              end else if (symbol_index == 6'(SYMBOLS - 1)) begin
                state <= FAILED;
              end else if (value_decoded == 10'd1) begin
                flag_pending <= 1'b1;
                state <= ZERO_RUN;
              end
            end
          end

          if (state == ZERO_RUN) begin
            if (flag_pending) begin
              if (parse_step) begin
                flag_pending <= 1'b0;
                zeros_left <= parse_bits[1:0];
                previous_zero <= parse_bits[1:0] == 2'd3;
              end
            end else if (zeros_left != 2'd0) begin
              zeros_left <= zeros_left - 2'd1;
              symbol_index <= symbol_index + 6'd1;
              if (symbol_index >= 6'(SYMBOLS - 1)) begin
                state <= FAILED;
              end
            end else if (previous_zero) begin
              flag_pending <= 1'b1;
            end else begin
              state <= DESCRIBE;
            end
          end
        end

        // waits a cycle for the orbit count of a last less-than-one symbol
        SEEK: begin
          if (!low_write) begin
            if (!fetch_normal) begin
              cursor_symbol[1] <= cursor_symbol[1] + 6'd1;
            end else if ({1'b0, first_half_states} >= count_read) begin
              first_half_states <= first_half_states - 9'(count_read);
              cursor_symbol[1] <= cursor_symbol[1] + 6'd1;
            end else begin
              cursor_left[1] <= count_read - {1'b0, first_half_states};
              state <= SPREAD;
            end
          end
        end

        SPREAD: begin
          if (wide_table ? spread_position == 9'd256 : !cursor_active) begin
            walk_phase <= 2'd0;
            walk_word <= 8'd0;
            state <= WALK;
          end else begin
            spread_merge <= spread_read;
            if (spread_place) begin
              spread_position <= (spread_position + spread_step) & table_mask;
            end
            for (int c = 0; c < 2; c++) begin
              if (cursor_consume[c]) begin
                cursor_left[c] <= cursor_left[c] - 10'd1;
                if (cursor_left[c] == 10'd1) begin
                  cursor_symbol[c] <= cursor_symbol[c] + 6'd1;
                end
              end
            end
            if (fetch_taken) begin
              if (fetch_end) begin
                cursor_symbol[fetch_cursor] <= fetch_symbol;
                cursor_left[fetch_cursor] <= CURSOR_DONE;
              end else if (fetch_normal) begin
                cursor_symbol[fetch_cursor] <= fetch_symbol;
                cursor_left[fetch_cursor] <= count_read;
              end else begin
                cursor_symbol[fetch_cursor] <= fetch_symbol + 6'd1;
                cursor_left[fetch_cursor] <= 10'd0;
              end
            end
          end
        end

        WALK: begin
          walk_phase <= walk_phase + 2'd1;
          if (walk_phase == 2'd3) begin
            walk_word <= walk_word + 8'd2;
            if ({2'd0, walk_word} + 10'd2 >= (wide_table ? 10'd256 : table_size)) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          table_valid <= 1'b1;
          state <= IDLE;
        end

        default: begin
        end
      endcase

      if (state != SEEK && state != SPREAD) begin
        spread_merge <= 1'b0;
        spread_position <= 9'd0;
        cursor_symbol[0] <= 6'd0;
        cursor_symbol[1] <= 6'd0;
        cursor_left[0] <= 10'd0;
        cursor_left[1] <= 10'd0;
      end
    end
  end

  // no table write while the sequence decoder reads the tables
  always_ff @(posedge clk) begin
    if (rst_n) begin
      table_written_in_use : assert (!(table_enable && table_write && tables_in_use));
    end
  end

endmodule
