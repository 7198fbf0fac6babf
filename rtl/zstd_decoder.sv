module zstd_decoder
  import zstd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic core_clk;
  logic register_clk;
  logic core_rst_n;
  logic register_rst_n;

  clock_mux u_clock_mux_core (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_clock_mux_lite (
    .functional_clk (lite_clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk_out        (register_clk)
  );

  reset_synchronizer u_reset_sync_core (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_synchronizer u_reset_sync_lite (
    .clk         (register_clk),
    .async_rst_n (lite_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (register_rst_n)
  );

  // the chains are stitched after placement
  assign scan_out = 8'd0;

  // table slot of the paired literal decoders
  logic phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // frame control
  logic        frame_start;
  logic        frame_abort;
  logic        frame_error;
  logic        frame_ok;
  logic [3:0]  frame_error_code;
  logic        frame_sent;
  logic        accept_frame;
  logic        discard;
  logic        input_release;

  // input side
  logic        write_valid;
  logic        write_ready;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [11:0] input_bytes;
  logic [15:0] accepted_bytes;
  logic        input_done;
  logic        input_overflow;
  logic        keep_error;
  logic        truncated;

  logic [READERS-1:0]       read_request;
  logic [READERS-1:0][7:0]  read_address;
  logic [READERS-1:0]       read_grant;
  logic [READERS-1:0]       read_valid;
  logic [63:0]              read_data;

  logic        input_buffer_enable;
  logic        input_buffer_write;
  logic [7:0]  input_buffer_address;
  logic [63:0] input_buffer_write_data;
  logic [63:0] input_buffer_read_data;

  // block descriptor
  logic        block_start;
  logic        block_last;
  logic [11:0] block_end;
  logic [1:0]  literals_type;
  logic [11:0] literals_size;
  logic        literals_four;
  logic [11:0] literals_start;
  logic [11:0] literals_end;
  logic        huffman_start;
  logic [11:0] sequence_count;
  logic [11:0] sequences_start;
  logic [1:0]  ll_mode;
  logic [1:0]  of_mode;
  logic [1:0]  ml_mode;
  logic        fse_start;
  logic [3:0]        decoder_start;
  logic [1:0]        decoder_mode;
  logic [3:0][11:0]  decoder_first;
  logic [3:0][11:0]  decoder_last;
  logic [3:0][11:0]  decoder_count;
  logic [3:0][7:0]   decoder_base;

  // register crossing
  logic        core_busy;
  logic        frame_end_event;
  logic [15:0] frame_in_bytes;
  logic [11:0] frame_out_bytes;
  logic [15:0] frame_latency;
  logic [15:0] frame_huffman_cycles;
  logic [15:0] frame_stream0_cycles;
  logic [15:0] frame_sequence_cycles;
  logic        control_enable;
  logic        abort_command;

  // input stream and buffer
  input_stream u_input_stream (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .port_enable    (core_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .accept_frame   (accept_frame),
    .discard        (discard),
    .frame_start    (frame_start),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_address  (write_address),
    .write_data     (write_data),
    .input_bytes    (input_bytes),
    .accepted_bytes (accepted_bytes),
    .input_done     (input_done),
    .input_overflow (input_overflow),
    .keep_error     (keep_error)
  );

  input_buffer_port u_input_buffer_port (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .frame_abort       (frame_abort),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .truncated         (truncated),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_address     (write_address),
    .write_data        (write_data),
    .input_bytes       (input_bytes),
    .input_done        (input_done),
    .buffer_enable     (input_buffer_enable),
    .buffer_write      (input_buffer_write),
    .buffer_address    (input_buffer_address),
    .buffer_write_data (input_buffer_write_data),
    .buffer_read_data  (input_buffer_read_data)
  );

  sram_256x64 u_input_buffer (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (input_buffer_enable),
    .write      (input_buffer_write),
    .address    (input_buffer_address),
    .write_data (input_buffer_write_data),
    .read_data  (input_buffer_read_data)
  );

  // unit status
  logic        huffman_done;
  logic [11:0] huffman_tree_end;
  logic        huffman_error;
  logic        huffman_overrun;
  logic        huffman_busy;
  logic [3:0]  decoder_done;
  logic [3:0]  decoder_error;
  logic [3:0]  decoder_busy;
  logic [2:0]  fse_done;
  logic [2:0]  fse_error;
  logic [2:0]  fse_busy;
  logic [2:0][11:0] fse_end_address;
  logic [2:0][3:0]  fse_accuracy_log;
  logic        sequence_done;
  logic        last_sequence;
  logic        sequence_error;
  logic        sequence_busy;
  logic        tables_in_use;
  logic        exec_error;
  logic [3:0]  exec_error_code;
  logic        block_done;
  logic [11:0] frame_bytes;
  logic        exec_busy;

  header_parser u_header_parser (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .frame_start           (frame_start),
    .input_bytes           (input_bytes),
    .accepted_bytes        (accepted_bytes),
    .input_done            (input_done),
    .input_overflow        (input_overflow),
    .keep_error            (keep_error),
    .accept_frame          (accept_frame),
    .discard               (discard),
    .read_request          (read_request[READER_HEADER]),
    .read_address          (read_address[READER_HEADER]),
    .read_grant            (read_grant[READER_HEADER]),
    .read_valid            (read_valid[READER_HEADER]),
    .read_data             (read_data),
    .truncated             (truncated),
    .frame_abort           (frame_abort),
    .frame_error           (frame_error),
    .frame_ok              (frame_ok),
    .frame_error_code      (frame_error_code),
    .input_release         (input_release),
    .block_start           (block_start),
    .block_last            (block_last),
    .block_end             (block_end),
    .literals_type         (literals_type),
    .literals_size         (literals_size),
    .literals_four         (literals_four),
    .literals_start        (literals_start),
    .literals_end          (literals_end),
    .huffman_start         (huffman_start),
    .sequence_count        (sequence_count),
    .sequences_start       (sequences_start),
    .ll_mode               (ll_mode),
    .of_mode               (of_mode),
    .ml_mode               (ml_mode),
    .fse_start             (fse_start),
    .decoder_start         (decoder_start),
    .decoder_mode          (decoder_mode),
    .decoder_first         (decoder_first),
    .decoder_last          (decoder_last),
    .decoder_count         (decoder_count),
    .decoder_base          (decoder_base),
    .huffman_done          (huffman_done),
    .huffman_tree_end      (huffman_tree_end),
    .huffman_error         (huffman_error),
    .huffman_overrun       (huffman_overrun),
    .fse_error             (fse_error),
    .decoder_error         (decoder_error),
    .decoder_done          (decoder_done),
    .sequence_error        (sequence_error),
    .sequence_done         (sequence_done),
    .last_sequence         (last_sequence),
    .exec_error            (exec_error),
    .exec_error_code       (exec_error_code),
    .block_done            (block_done),
    .frame_bytes           (frame_bytes),
    .frame_sent            (frame_sent),
    .control_enable        (control_enable),
    .abort_command         (abort_command),
    .core_busy             (core_busy),
    .frame_end_event       (frame_end_event),
    .frame_in_bytes        (frame_in_bytes),
    .frame_out_bytes       (frame_out_bytes),
    .frame_latency         (frame_latency),
    .frame_huffman_cycles  (frame_huffman_cycles),
    .frame_stream0_cycles  (frame_stream0_cycles),
    .frame_sequence_cycles (frame_sequence_cycles)
  );

  // huffman tables
  logic         huffman_clk;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_data;

  clock_gate u_clock_gate_huffman (
    .clk         (core_clk),
    .enable      (huffman_busy || huffman_start || frame_abort || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (huffman_clk)
  );

  huffman_table_builder u_huffman_table_builder (
    .clk              (huffman_clk),
    .rst_n            (core_rst_n),
    .frame_abort      (frame_abort),
    .huffman_start    (huffman_start),
    .literals_start   (literals_start),
    .literals_end     (literals_end),
    .read_request     (read_request[READER_HUFFMAN]),
    .read_address     (read_address[READER_HUFFMAN]),
    .read_grant       (read_grant[READER_HUFFMAN]),
    .read_valid       (read_valid[READER_HUFFMAN]),
    .read_data        (read_data),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_data       (table_data),
    .huffman_done     (huffman_done),
    .huffman_tree_end (huffman_tree_end),
    .huffman_error    (huffman_error),
    .huffman_overrun  (huffman_overrun),
    .huffman_busy     (huffman_busy)
  );

  logic [3:0]         decoder_table_read;
  logic [3:0][7:0]    decoder_table_address;
  logic [1:0][127:0]  table_read_data;
  logic [1:0]         huffman_sram_enable;
  logic [1:0]         huffman_sram_write;
  logic [1:0][7:0]    huffman_sram_address;
  logic [1:0][127:0]  huffman_sram_write_data;
  logic [1:0][127:0]  huffman_sram_read_data;

  huffman_table_port u_huffman_table_port0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .phase           (phase),
    .builder_write   (table_write),
    .builder_address (table_address),
    .builder_data    (table_data),
    .even_read       (decoder_table_read[0]),
    .even_address    (decoder_table_address[0]),
    .even_busy       (decoder_busy[0]),
    .odd_read        (decoder_table_read[1]),
    .odd_address     (decoder_table_address[1]),
    .odd_busy        (decoder_busy[1]),
    .read_data       (table_read_data[0]),
    .sram_enable     (huffman_sram_enable[0]),
    .sram_write      (huffman_sram_write[0]),
    .sram_address    (huffman_sram_address[0]),
    .sram_write_data (huffman_sram_write_data[0]),
    .sram_read_data  (huffman_sram_read_data[0])
  );

  huffman_table_port u_huffman_table_port1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .phase           (phase),
    .builder_write   (table_write),
    .builder_address (table_address),
    .builder_data    (table_data),
    .even_read       (decoder_table_read[2]),
    .even_address    (decoder_table_address[2]),
    .even_busy       (decoder_busy[2]),
    .odd_read        (decoder_table_read[3]),
    .odd_address     (decoder_table_address[3]),
    .odd_busy        (decoder_busy[3]),
    .read_data       (table_read_data[1]),
    .sram_enable     (huffman_sram_enable[1]),
    .sram_write      (huffman_sram_write[1]),
    .sram_address    (huffman_sram_address[1]),
    .sram_write_data (huffman_sram_write_data[1]),
    .sram_read_data  (huffman_sram_read_data[1])
  );

  sram_256x128 u_huffman_table0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (huffman_sram_enable[0]),
    .write      (huffman_sram_write[0]),
    .address    (huffman_sram_address[0]),
    .write_data (huffman_sram_write_data[0]),
    .read_data  (huffman_sram_read_data[0])
  );

  sram_256x128 u_huffman_table1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (huffman_sram_enable[1]),
    .write      (huffman_sram_write[1]),
    .address    (huffman_sram_address[1]),
    .write_data (huffman_sram_write_data[1]),
    .read_data  (huffman_sram_read_data[1])
  );

  // literal decoders
  logic [3:0]        literal_write;
  logic [3:0]        literal_write_ready;
  logic [3:0][7:0]   literal_address;
  logic [3:0][63:0]  literal_data;
  logic [3:0][11:0]  literals_written;
  logic [3:0]        decoder_clk;

  for (genvar k = 0; k < 4; k++) begin : g_decoder
    clock_gate u_clock_gate_decoder (
      .clk         (core_clk),
      .enable      (decoder_busy[k] || decoder_start[k] || frame_abort || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (decoder_clk[k])
    );

    literal_decoder #(
      .INDEX (k)
    ) u_literal_decoder (
      .clk                 (decoder_clk[k]),
      .rst_n               (core_rst_n),
      .frame_abort         (frame_abort),
      .phase               (phase),
      .decoder_start       (decoder_start[k]),
      .decoder_mode        (decoder_mode),
      .decoder_first       (decoder_first[k]),
      .decoder_last        (decoder_last[k]),
      .decoder_count       (decoder_count[k]),
      .decoder_base        (decoder_base[k]),
      .read_request        (read_request[READER_LITERAL0 + k]),
      .read_address        (read_address[READER_LITERAL0 + k]),
      .read_grant          (read_grant[READER_LITERAL0 + k]),
      .read_valid          (read_valid[READER_LITERAL0 + k]),
      .read_data           (read_data),
      .table_read          (decoder_table_read[k]),
      .table_address       (decoder_table_address[k]),
      .table_data          (table_read_data[k / 2]),
      .literal_write       (literal_write[k]),
      .literal_write_ready (literal_write_ready[k]),
      .literal_address     (literal_address[k]),
      .literal_data        (literal_data[k]),
      .literals_written    (literals_written[k]),
      .decoder_done        (decoder_done[k]),
      .decoder_error       (decoder_error[k]),
      .decoder_busy        (decoder_busy[k])
    );
  end

  // literal buffer
  logic        literal_read_request;
  logic [7:0]  literal_read_address;
  logic        literal_read_grant;
  logic        literal_read_valid;
  logic [63:0] literal_read_data;
  logic        literal_sram_enable;
  logic        literal_sram_write;
  logic [7:0]  literal_sram_address;
  logic [63:0] literal_sram_write_data;
  logic [63:0] literal_sram_read_data;

  literal_buffer_port u_literal_buffer_port (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .block_start         (|decoder_start),
    .literal_write       (literal_write),
    .literal_address     (literal_address),
    .literal_data        (literal_data),
    .literal_write_ready (literal_write_ready),
    .read_request        (literal_read_request),
    .read_address        (literal_read_address),
    .read_grant          (literal_read_grant),
    .read_valid          (literal_read_valid),
    .read_data           (literal_read_data),
    .sram_enable         (literal_sram_enable),
    .sram_write          (literal_sram_write),
    .sram_address        (literal_sram_address),
    .sram_write_data     (literal_sram_write_data),
    .sram_read_data      (literal_sram_read_data)
  );

  sram_256x64 u_literal_buffer (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (literal_sram_enable),
    .write      (literal_sram_write),
    .address    (literal_sram_address),
    .write_data (literal_sram_write_data),
    .read_data  (literal_sram_read_data)
  );

  // sequence tables
  logic [2:0]       fse_clk;
  logic [2:0]       fse_start_chain;
  logic [2:0][1:0]  fse_mode;
  logic [2:0][11:0] fse_address;
  logic [2:0]       lookup_enable;
  logic [2:0][7:0]  lookup_address;
  logic [2:0]       fse_table_enable;
  logic [2:0]       fse_table_write;
  logic [2:0][7:0]  fse_table_address;
  logic [63:0]      ll_table_write_data;
  logic [63:0]      ll_table_read_data;
  logic [31:0]      of_table_write_data;
  logic [31:0]      of_table_read_data;
  logic [63:0]      ml_table_write_data;
  logic [63:0]      ml_table_read_data;

  // builders run in description order: literal length, offset, match length
  assign fse_start_chain[0] = fse_start;
  assign fse_start_chain[1] = fse_done[0];
  assign fse_start_chain[2] = fse_done[1];
  assign fse_mode[0] = ll_mode;
  assign fse_mode[1] = of_mode;
  assign fse_mode[2] = ml_mode;
  assign fse_address[0] = sequences_start;
  assign fse_address[1] = fse_end_address[0];
  assign fse_address[2] = fse_end_address[1];

  for (genvar t = 0; t < 3; t++) begin : g_fse_gate
    clock_gate u_clock_gate_fse (
      .clk         (core_clk),
      .enable      (fse_busy[t] || fse_start_chain[t] || frame_start || frame_abort || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (fse_clk[t])
    );
  end

  fse_table_builder #(
    .KIND (0)
  ) u_fse_table_builder_ll (
    .clk              (fse_clk[0]),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .start            (fse_start_chain[0]),
    .mode             (fse_mode[0]),
    .address          (fse_address[0]),
    .block_end        (block_end),
    .sequence_count   (sequence_count),
    .tables_in_use    (tables_in_use),
    .done             (fse_done[0]),
    .end_address      (fse_end_address[0]),
    .accuracy_log     (fse_accuracy_log[0]),
    .error            (fse_error[0]),
    .busy             (fse_busy[0]),
    .read_request     (read_request[READER_FSE_LL]),
    .read_address     (read_address[READER_FSE_LL]),
    .read_grant       (read_grant[READER_FSE_LL]),
    .read_valid       (read_valid[READER_FSE_LL]),
    .read_data        (read_data),
    .table_enable     (fse_table_enable[0]),
    .table_write      (fse_table_write[0]),
    .table_address    (fse_table_address[0]),
    .table_write_data (ll_table_write_data),
    .table_read_data  (ll_table_read_data),
    .lookup_enable    (lookup_enable[0]),
    .lookup_address   (lookup_address[0])
  );

  fse_table_builder #(
    .KIND (1)
  ) u_fse_table_builder_of (
    .clk              (fse_clk[1]),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .start            (fse_start_chain[1]),
    .mode             (fse_mode[1]),
    .address          (fse_address[1]),
    .block_end        (block_end),
    .sequence_count   (sequence_count),
    .tables_in_use    (tables_in_use),
    .done             (fse_done[1]),
    .end_address      (fse_end_address[1]),
    .accuracy_log     (fse_accuracy_log[1]),
    .error            (fse_error[1]),
    .busy             (fse_busy[1]),
    .read_request     (read_request[READER_FSE_OF]),
    .read_address     (read_address[READER_FSE_OF]),
    .read_grant       (read_grant[READER_FSE_OF]),
    .read_valid       (read_valid[READER_FSE_OF]),
    .read_data        (read_data),
    .table_enable     (fse_table_enable[1]),
    .table_write      (fse_table_write[1]),
    .table_address    (fse_table_address[1]),
    .table_write_data (of_table_write_data),
    .table_read_data  (of_table_read_data),
    .lookup_enable    (lookup_enable[1]),
    .lookup_address   (lookup_address[1])
  );

  fse_table_builder #(
    .KIND (2)
  ) u_fse_table_builder_ml (
    .clk              (fse_clk[2]),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .start            (fse_start_chain[2]),
    .mode             (fse_mode[2]),
    .address          (fse_address[2]),
    .block_end        (block_end),
    .sequence_count   (sequence_count),
    .tables_in_use    (tables_in_use),
    .done             (fse_done[2]),
    .end_address      (fse_end_address[2]),
    .accuracy_log     (fse_accuracy_log[2]),
    .error            (fse_error[2]),
    .busy             (fse_busy[2]),
    .read_request     (read_request[READER_FSE_ML]),
    .read_address     (read_address[READER_FSE_ML]),
    .read_grant       (read_grant[READER_FSE_ML]),
    .read_valid       (read_valid[READER_FSE_ML]),
    .read_data        (read_data),
    .table_enable     (fse_table_enable[2]),
    .table_write      (fse_table_write[2]),
    .table_address    (fse_table_address[2]),
    .table_write_data (ml_table_write_data),
    .table_read_data  (ml_table_read_data),
    .lookup_enable    (lookup_enable[2]),
    .lookup_address   (lookup_address[2])
  );

  sram_256x64 u_fse_table_ll (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (fse_table_enable[0]),
    .write      (fse_table_write[0]),
    .address    (fse_table_address[0]),
    .write_data (ll_table_write_data),
    .read_data  (ll_table_read_data)
  );

  sram_256x32 u_fse_table_of (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (fse_table_enable[1]),
    .write      (fse_table_write[1]),
    .address    (fse_table_address[1]),
    .write_data (of_table_write_data),
    .read_data  (of_table_read_data)
  );

  sram_256x64 u_fse_table_ml (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (fse_table_enable[2]),
    .write      (fse_table_write[2]),
    .address    (fse_table_address[2]),
    .write_data (ml_table_write_data),
    .read_data  (ml_table_read_data)
  );

  // sequence decoder and queue; after an execution error the queue drains so the decoder can finish
  logic        sequence_clk;
  logic        push_valid;
  logic        push_ready;
  logic [16:0] push_literal_length;
  logic [16:0] push_match_length;
  logic [16:0] push_offset;
  logic        push_last;
  logic        pop_valid;
  logic        pop_ready;
  logic [16:0] pop_literal_length;
  logic [16:0] pop_match_length;
  logic [16:0] pop_offset;
  logic        pop_last;

  clock_gate u_clock_gate_sequence (
    .clk         (core_clk),
    .enable      (sequence_busy || fse_done[2] || frame_start || frame_abort || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  sequence_decoder u_sequence_decoder (
    .clk                 (sequence_clk),
    .rst_n               (core_rst_n),
    .frame_start         (frame_start),
    .frame_abort         (frame_abort),
    .start               (fse_done[2]),
    .stream_start        (fse_end_address[2]),
    .block_end           (block_end),
    .sequence_count      (sequence_count),
    .literals_size       (literals_size),
    .ll_accuracy_log     (fse_accuracy_log[0]),
    .of_accuracy_log     (fse_accuracy_log[1]),
    .ml_accuracy_log     (fse_accuracy_log[2]),
    .tables_busy         (|fse_busy),
    .tables_in_use       (tables_in_use),
    .done                (sequence_done),
    .last_sequence       (last_sequence),
    .error               (sequence_error),
    .busy                (sequence_busy),
    .read_request        (read_request[READER_SEQUENCE]),
    .read_address        (read_address[READER_SEQUENCE]),
    .read_grant          (read_grant[READER_SEQUENCE]),
    .read_valid          (read_valid[READER_SEQUENCE]),
    .read_data           (read_data),
    .ll_lookup_enable    (lookup_enable[0]),
    .ll_lookup_address   (lookup_address[0]),
    .ll_lookup_data      (ll_table_read_data),
    .of_lookup_enable    (lookup_enable[1]),
    .of_lookup_address   (lookup_address[1]),
    .of_lookup_data      (of_table_read_data),
    .ml_lookup_enable    (lookup_enable[2]),
    .ml_lookup_address   (lookup_address[2]),
    .ml_lookup_data      (ml_table_read_data),
    .push_valid          (push_valid),
    .push_ready          (push_ready),
    .push_literal_length (push_literal_length),
    .push_match_length   (push_match_length),
    .push_offset         (push_offset),
    .push_last           (push_last)
  );

  sequence_queue u_sequence_queue (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_abort         (frame_abort),
    .push_valid          (push_valid),
    .push_ready          (push_ready),
    .push_literal_length (push_literal_length),
    .push_match_length   (push_match_length),
    .push_offset         (push_offset),
    .push_last           (push_last),
    .pop_valid           (pop_valid),
    .pop_ready           (pop_ready || exec_error),
    .pop_literal_length  (pop_literal_length),
    .pop_match_length    (pop_match_length),
    .pop_offset          (pop_offset),
    .pop_last            (pop_last)
  );

  // executor and window
  logic                          window_read_enable;
  logic [6:0]                    window_read_address;
  logic [63:0]                   window_read_data0;
  logic [63:0]                   window_read_data1;
  logic                          window_write_enable;
  logic [6:0]                    window_write_address;
  logic [63:0]                   window_write_data0;
  logic [63:0]                   window_write_data1;
  logic [63:0]                   window_write_mask0;
  logic [63:0]                   window_write_mask1;
  logic                          out_valid;
  logic                          out_ready;
  logic [8*COPY_BYTES-1:0]       out_data;
  logic [$clog2(COPY_BYTES+1)-1:0] out_count;

  sequence_executor u_sequence_executor (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_abort          (frame_abort),
    .block_start          (block_start),
    .literals_size        (literals_size),
    .literals_four        (literals_four),
    .decoder_start        (decoder_start),
    .literals_written     (literals_written),
    .queue_valid          (pop_valid),
    .queue_ready          (pop_ready),
    .literal_length       (pop_literal_length),
    .match_length         (pop_match_length),
    .offset               (pop_offset),
    .last                 (pop_last),
    .read_request         (literal_read_request),
    .read_address         (literal_read_address),
    .read_grant           (literal_read_grant),
    .read_valid           (literal_read_valid),
    .read_data            (literal_read_data),
    .window_read_enable   (window_read_enable),
    .window_read_address  (window_read_address),
    .window_read_data0    (window_read_data0),
    .window_read_data1    (window_read_data1),
    .window_write_enable  (window_write_enable),
    .window_write_address (window_write_address),
    .window_write_data0   (window_write_data0),
    .window_write_data1   (window_write_data1),
    .window_write_mask0   (window_write_mask0),
    .window_write_mask1   (window_write_mask1),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_count            (out_count),
    .frame_bytes          (frame_bytes),
    .block_done           (block_done),
    .busy                 (exec_busy),
    .exec_error           (exec_error),
    .exec_error_code      (exec_error_code)
  );

  sram_128x64_1r1w u_window_bank0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_read_data0),
    .write_enable  (window_write_enable),
    .write_address (window_write_address),
    .write_data    (window_write_data0),
    .write_mask    (window_write_mask0)
  );

  sram_128x64_1r1w u_window_bank1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_read_data1),
    .write_enable  (window_write_enable),
    .write_address (window_write_address),
    .write_data    (window_write_data1),
    .write_mask    (window_write_mask1)
  );

  output_stream u_output_stream (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .port_enable   (core_rst_n),
    .frame_start   (frame_start),
    .frame_ok      (frame_ok),
    .frame_error   (frame_error),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_count     (out_count),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_sent    (frame_sent)
  );

  // registers
  register_bank u_register_bank (
    .lite_clk              (register_clk),
    .lite_rst_n            (register_rst_n),
    .port_enable           (register_rst_n),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .irq                   (irq),
    .core_busy             (core_busy),
    .frame_end_event       (frame_end_event),
    .frame_error_code      (frame_error_code),
    .frame_in_bytes        (frame_in_bytes),
    .frame_out_bytes       (frame_out_bytes),
    .frame_latency         (frame_latency),
    .frame_huffman_cycles  (frame_huffman_cycles),
    .frame_stream0_cycles  (frame_stream0_cycles),
    .frame_sequence_cycles (frame_sequence_cycles),
    .control_enable        (control_enable),
    .abort_command         (abort_command)
  );

endmodule
