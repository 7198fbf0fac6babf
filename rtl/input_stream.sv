module input_stream (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,

  input  logic accept_frame,
  input  logic discard,
  output logic frame_start,

  output logic write_valid,
  input  logic write_ready,
  output logic [7:0] write_address,
  output logic [63:0] write_data,

  output logic [11:0] input_bytes,
  output logic [15:0] accepted_bytes,
  output logic input_done,
  output logic input_overflow,
  output logic keep_error
);

  // beat register at the port
  logic beat_valid;
  logic beat_new;
  logic beat_last;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic [1:0] beat_index;

  // one word kept back so that the next beat can be taken early
  logic spill_valid;
  logic spill_last;
  logic [63:0] spill_data;
  logic [3:0] spill_bytes;

  logic in_frame;
  logic [8:0] word_address;

  // words of the held beat
  logic [3:0] lane_used;
  logic [2:0] beat_words;
  logic [3:0] lane_bytes [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_used[lane] = |beat_keep[8*lane +: 8];
      lane_bytes[lane] = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        lane_bytes[lane] = lane_bytes[lane] + {3'd0, beat_keep[8*lane + bit_index]};
      end
    end
  end

  always_comb begin
    if (!beat_last || lane_used[3]) begin
      beat_words = 3'd4;
    end else if (lane_used[2]) begin
      beat_words = 3'd3;
    end else if (lane_used[1]) begin
      beat_words = 3'd2;
    end else if (lane_used[0]) begin
      beat_words = 3'd1;
    end else begin
      beat_words = 3'd0;
    end
  end

  logic beat_pending;
  logic beat_final_word;
  logic [63:0] beat_word;
  logic [3:0] beat_word_bytes;

  assign beat_pending = beat_valid && {1'b0, beat_index} < beat_words;
  assign beat_final_word = {1'b0, beat_index} == beat_words - 3'd1;
  assign beat_word = beat_data[64*beat_index +: 64];
  assign beat_word_bytes = lane_bytes[beat_index];

  // word to write next
  logic word_valid;
  logic word_last;
  logic [3:0] word_bytes;
  logic word_dropped;
  logic word_done;

  assign word_valid = spill_valid || beat_pending;
  assign word_last = spill_valid ? spill_last : beat_last && beat_final_word;
  assign word_bytes = spill_valid ? spill_bytes : beat_word_bytes;
  assign word_dropped = discard || word_address[8];
  assign word_done = word_valid && (word_dropped || write_ready);

  assign write_valid = word_valid && !word_dropped;
  assign write_address = word_address[7:0];
  assign write_data = spill_valid ? spill_data : beat_word;

  // port handshake
  logic pending_none;
  logic pending_one;
  logic beat_taken;

  assign pending_none = !spill_valid && !beat_pending;
  assign pending_one = spill_valid ? !beat_pending : beat_pending && beat_final_word;
  assign s_axis_tready = port_enable && (in_frame ? pending_none || pending_one : accept_frame && pending_none);
  assign beat_taken = s_axis_tvalid && s_axis_tready;
  assign frame_start = beat_taken && !in_frame;

  logic [255:0] keep_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      keep_mask[8*byte_index +: 8] = {8{s_axis_tkeep[byte_index]}};
    end
  end

  // the last beat's word moves to the spill when a new beat arrives before it is written
  logic spill_load;

  assign spill_load = beat_taken && beat_pending && !(word_done && !spill_valid);

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat_data <= s_axis_tdata & keep_mask;
      beat_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
    end
    if (spill_load) begin
      spill_data <= beat_word;
      spill_bytes <= beat_word_bytes;
      spill_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_new <= 1'b0;
      beat_index <= 2'd0;
      spill_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      beat_new <= beat_taken;
      if (beat_taken) begin
        beat_valid <= 1'b1;
        beat_index <= 2'd0;
        in_frame <= !s_axis_tlast;
      end else if (word_done && !spill_valid) begin
        beat_index <= beat_index + 2'd1;
        if (beat_final_word) begin
          beat_valid <= 1'b0;
        end
      end else if (beat_valid && beat_words == 3'd0 && !spill_valid) begin
        beat_valid <= 1'b0;
      end

      if (spill_load) begin
        spill_valid <= 1'b1;
      end else if (word_done && spill_valid) begin
        spill_valid <= 1'b0;
      end
    end
  end

  // frame progress
  logic [11:0] bytes_next;

  assign bytes_next = input_bytes + {8'd0, word_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      word_address <= 9'd0;
      input_bytes <= 12'd0;
      input_done <= 1'b0;
      input_overflow <= 1'b0;
    end else begin
      if (word_done) begin
        if (!word_address[8]) begin
          word_address <= word_address + 9'd1;
          input_bytes <= bytes_next;
        end else begin
          input_overflow <= 1'b1;
        end
        if (word_last) begin
          input_done <= 1'b1;
        end
      end
      if (beat_valid && beat_last && beat_words == 3'd0 && !spill_valid) begin
        input_done <= 1'b1;
      end
    end
  end

  // bytes accepted in the frame, discarded ones included, counted from the registered beat
  // because the input port's budget leaves no room for the count in the cycle of the handshake
  logic [5:0] beat_bytes;
  logic [16:0] accepted_next;

  always_comb begin
    beat_bytes = 6'd0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      beat_bytes = beat_bytes + {5'd0, beat_keep[byte_index]};
    end
  end

  assign accepted_next = {1'b0, accepted_bytes} + {11'd0, beat_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      accepted_bytes <= 16'd0;
    end else if (beat_new) begin
      accepted_bytes <= accepted_next[16] ? 16'hFFFF : accepted_next[15:0];
    end
  end

  // tkeep check, one cycle after the beat is taken
  logic keep_bad;

  assign keep_bad = beat_last ? beat_keep == 32'd0 || |(beat_keep[31:1] & ~beat_keep[30:0])
                              : beat_keep != 32'hFFFF_FFFF;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      keep_error <= 1'b0;
    end else if (beat_new && keep_bad) begin
      keep_error <= 1'b1;
    end
  end

endmodule
