module output_stream
  import zstd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic frame_start,
  input  logic frame_ok,
  input  logic frame_error,

  input  logic out_valid,
  output logic out_ready,
  input  logic [8*COPY_BYTES-1:0] out_data,
  input  logic [$clog2(COPY_BYTES+1)-1:0] out_count,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic m_axis_tlast,
  output logic [1:0] m_axis_tuser,

  output logic frame_sent
);

  localparam int BYTES = COPY_BYTES;
  localparam int INDEX_BITS = $clog2(BYTES);
  localparam int COUNT_BITS = $clog2(BYTES + 1);
  localparam int BEAT_BYTES = 32;

  logic [BEAT_BYTES-1:0][7:0] gather;
  logic [4:0] fill;
  logic [BEAT_BYTES-1:0] fill_start;
  logic [INDEX_BITS-1:0] place_low;
  logic [BYTES-1:0] count_mask;
  logic [5:0] beat_index;
  logic in_frame;
  logic gathered_all;
  logic error_done;
  logic ok_seen;
  logic error_pending;

  logic beat_valid;
  logic beat_last;
  logic [1:0] beat_user;
  logic beat_held;
  logic transfer;
  logic beat_free;

  logic take;
  logic [5:0] fill_after;
  logic completes;
  logic [BYTES-1:0][7:0] incoming;
  logic [BYTES-1:0][7:0] incoming_placed;
  logic [BEAT_BYTES-1:0] lands;
  logic [BEAT_BYTES-1:0] wraps;
  logic [BEAT_BYTES-1:0][7:0] merged;
  logic [BEAT_BYTES-1:0][7:0] remainder;
  logic send_error;
  logic convert_held;

  // the 64th beat waits for the frame to be checked
  assign beat_held = beat_last && !beat_user[1] && !ok_seen;
  assign m_axis_tvalid = beat_valid && !beat_held && port_enable;
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign beat_free = !beat_valid || transfer;
  assign frame_sent = transfer && m_axis_tlast;

  // a chunk that completes the beat is taken only while the output register is empty, which keeps
  // m_axis_tready out of out_ready. frame_error stays out of it too, because a chunk taken in that
  // cycle was produced before the error and goes out with it.
  assign out_ready = !gathered_all
                  && !error_pending
                  && !error_done
                  && (6'(fill) + 6'(BYTES) < 6'(BEAT_BYTES) || !beat_valid);
  assign take = out_valid && out_ready;
  assign incoming = out_data;
  assign fill_after = 6'(fill) + 6'(out_count);
  assign completes = take && fill_after >= 6'(BEAT_BYTES);

  // fill_start (one-hot on the fill level) and place_low (the low fill bits) keep compares on the
  // fill register out of the byte enables.
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      incoming_placed[j] = incoming[INDEX_BITS'(j) - place_low];
      count_mask[j] = take && COUNT_BITS'(j) < out_count;
    end
    for (int i = 0; i < BEAT_BYTES; i++) begin
      lands[i] = 1'b0;
      wraps[i] = 1'b0;
      for (int k = 0; k < BYTES; k++) begin
        if (k <= i && count_mask[k] && fill_start[i - k]) begin
          lands[i] = 1'b1;
        end
        if (k > i && count_mask[k] && fill_start[i - k + BEAT_BYTES]) begin
          wraps[i] = 1'b1;
        end
      end
      merged[i] = lands[i] ? incoming_placed[i % BYTES] : gather[i];
      remainder[i] = wraps[i] ? incoming_placed[i % BYTES] : '0;
    end
  end

  // bytes above the fill level are kept at zero, and an error beat is sent as gathered.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      gather <= '0;
    end else if (completes) begin
      gather <= remainder;
    end else if (take) begin
      gather <= merged;
    end
  end

  assign send_error = error_pending && !(beat_valid && beat_last) && beat_free;
  assign convert_held = error_pending && beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      fill <= '0;
      fill_start <= BEAT_BYTES'(1);
      place_low <= '0;
      beat_index <= '0;
      gathered_all <= 1'b0;
      ok_seen <= 1'b0;
      error_pending <= 1'b0;
      error_done <= 1'b0;
    end else begin
      if (take) begin
        fill <= fill_after[4:0];
        fill_start <= BEAT_BYTES'({fill_start, fill_start} >> (BEAT_BYTES - int'(out_count)));
        place_low <= place_low + INDEX_BITS'(out_count);
      end
      if (completes) begin
        beat_index <= beat_index + 6'd1;
      end
      if (completes && beat_index == 6'd63) begin
        gathered_all <= 1'b1;
      end
      if (frame_ok) begin
        ok_seen <= 1'b1;
      end
      if (send_error || convert_held) begin
        error_pending <= 1'b0;
        error_done <= 1'b1;
      end else if (frame_error && in_frame && !error_done) begin
        error_pending <= 1'b1;
      end
    end
  end

  // an error reported after the last beat has left belongs to no frame here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
    end else if (frame_sent) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (completes || send_error) begin
      beat_valid <= 1'b1;
    end else if (transfer) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (completes) begin
      m_axis_tdata <= merged;
    end else if (send_error) begin
      m_axis_tdata <= gather;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      beat_user <= '0;
    end else if (completes) begin
      beat_last <= beat_index == 6'd63;
      beat_user <= {1'b0, beat_index[0]};
    end else if (send_error) begin
      beat_last <= 1'b1;
      beat_user <= 2'b10;
    end else if (convert_held) begin
      beat_user <= 2'b10;
    end
  end

  fill_pointers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_start == BEAT_BYTES'(1) << fill && place_low == fill[INDEX_BITS-1:0]);

  assign m_axis_tlast = beat_last;
  assign m_axis_tuser = beat_user;

endmodule
