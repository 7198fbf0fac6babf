// Share of core clock cycles in which each memory enable and each candidate register bank's load enable is
// high, counted at every core clock edge outside reset and printed when the simulation ends. The census reads
// the ENABLE lines. The names are those of the sources of release 1.3, which release 1.4 keeps.
module enable_duty;

  localparam int QUEUE_ENTRIES = 16;
  localparam int LITERAL_SLOTS = 4;
  localparam int PAIR_SLOTS = 3;

  longint cycles = 0;
  longint memory_high [string];
  longint queue_high [QUEUE_ENTRIES];
  longint literal_high [LITERAL_SLOTS];
  longint pair_high [PAIR_SLOTS];
  longint input_beat_high = 0;
  longint output_beat_high = 0;

  initial begin
    foreach (queue_high[k]) queue_high[k] = 0;
    foreach (literal_high[k]) literal_high[k] = 0;
    foreach (pair_high[k]) pair_high[k] = 0;
  end

  function automatic void count(input string name, input logic high);
    if (!memory_high.exists(name)) memory_high[name] = 0;
    if (high === 1'b1) memory_high[name]++;
  endfunction

  always @(posedge zstd_decoder_tb.dut.core_clk) begin
    if (zstd_decoder_tb.dut.core_rst_n === 1'b1) begin
      cycles++;
      count("u_input_buffer", zstd_decoder_tb.dut.u_input_buffer.enable);
      count("u_huffman_table0", zstd_decoder_tb.dut.u_huffman_table0.enable);
      count("u_huffman_table1", zstd_decoder_tb.dut.u_huffman_table1.enable);
      count("u_literal_buffer", zstd_decoder_tb.dut.u_literal_buffer.enable);
      count("u_fse_table_ll", zstd_decoder_tb.dut.u_fse_table_ll.enable);
      count("u_fse_table_ml", zstd_decoder_tb.dut.u_fse_table_ml.enable);
      count("u_fse_table_of", zstd_decoder_tb.dut.u_fse_table_of.enable);
      count("u_window_bank0.read", zstd_decoder_tb.dut.u_window_bank0.read_enable);
      count("u_window_bank0.write", zstd_decoder_tb.dut.u_window_bank0.write_enable);
      count("u_window_bank1.read", zstd_decoder_tb.dut.u_window_bank1.read_enable);
      count("u_window_bank1.write", zstd_decoder_tb.dut.u_window_bank1.write_enable);
      for (int k = 0; k < QUEUE_ENTRIES; k++) begin
        if (zstd_decoder_tb.dut.u_sequence_queue.push === 1'b1
            && zstd_decoder_tb.dut.u_sequence_queue.write_pointer == 4'(k)) queue_high[k]++;
      end
      for (int k = 0; k < LITERAL_SLOTS; k++) begin
        if (zstd_decoder_tb.dut.u_sequence_executor.literal_push === 1'b1
            && zstd_decoder_tb.dut.u_sequence_executor.literal_tail == 3'(k)) literal_high[k]++;
      end
      for (int k = 0; k < PAIR_SLOTS; k++) begin
        if (zstd_decoder_tb.dut.u_sequence_executor.pair_inflight === 1'b1
            && zstd_decoder_tb.dut.u_sequence_executor.pair_tail == 2'(k)) pair_high[k]++;
      end
      if (zstd_decoder_tb.dut.u_input_stream.beat_taken === 1'b1) input_beat_high++;
      if (zstd_decoder_tb.dut.u_output_stream.completes === 1'b1
          || zstd_decoder_tb.dut.u_output_stream.send_error === 1'b1) output_beat_high++;
    end
  end

  final begin
    $display("ENABLE cycles %0d", cycles);
    foreach (memory_high[name]) $display("ENABLE memory %s %0d", name, memory_high[name]);
    foreach (queue_high[k]) $display("ENABLE bank u_sequence_queue.entries[%0d] %0d", k, queue_high[k]);
    foreach (literal_high[k]) $display("ENABLE bank u_sequence_executor.literal_slot[%0d] %0d", k, literal_high[k]);
    foreach (pair_high[k]) $display("ENABLE bank u_sequence_executor.pair_slot[%0d] %0d", k, pair_high[k]);
    $display("ENABLE bank u_input_stream.beat_data %0d", input_beat_high);
    $display("ENABLE bank u_output_stream.m_axis_tdata %0d", output_beat_high);
  end

endmodule

bind zstd_decoder_tb enable_duty u_enable_duty ();
