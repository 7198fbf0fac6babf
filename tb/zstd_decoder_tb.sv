module zstd_decoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LAST_ERROR = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h020;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h024;
  localparam logic [11:0] REG_BYTES_IN = 12'h028;
  localparam logic [11:0] REG_BYTES_OUT = 12'h02C;
  localparam logic [11:0] REG_LAST_LATENCY = 12'h030;
  localparam logic [11:0] REG_HUFFMAN_CYCLES = 12'h034;
  localparam logic [11:0] REG_STREAM0_CYCLES = 12'h038;
  localparam logic [11:0] REG_SEQUENCE_CYCLES = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5A44_0101;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FRAME_BYTES = 2048;
  localparam int FRAME_BEATS = FRAME_BYTES / 32;
  localparam int SUITE_LIMIT = 1 << 20;
  localparam int LITE_TIMEOUT = 200;
  localparam int WATCHDOG_IDLE = 20000;
  localparam int STALL_CYCLES = 1000;
  localparam longint WATCHDOG_CYCLES = 400000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_clk = 1'b0;
  logic lite_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  zstd_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 1.25;
  int lite_phase = 0;
  int seed = 1;
  int failures = 0;
  bit clocks_running = 1'b0;

  // Inputs are written a twentieth of a period after the edge, with blocking assignments. In one simulator a value
  // written at the edge reached the design's flip-flops in that same edge, and a delayed nonblocking write stalled its process.
  realtime drive_delay = 0.0625;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 25) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // clocks
  longint cycle = 0;
  longint lite_cycle = 0;
  bit scan_clock_on = 1'b0;
  localparam realtime SCAN_PERIOD_NS = 10.0;
  longint clock_edges = 0;
  realtime clk_edge_time = 0.0;
  realtime lite_edge_time = 0.0;

  initial begin
    wait (clocks_running);
    forever begin
      #(scan_clock_on ? SCAN_PERIOD_NS / 4.0 : period_ns / 2.0);
      clk_edge_time = $realtime;
      if (int'(clock_edges % 2) == lite_phase) lite_edge_time = $realtime;
      clk = 1'b1;
      lite_clk = (int'(clock_edges % 2) == lite_phase);
      scan_clk = scan_clock_on && lite_clk;
      clock_edges++;
      #(scan_clock_on ? SCAN_PERIOD_NS / 4.0 : period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge lite_clk) lite_cycle <= lite_cycle + 1;

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // test cases
  logic [7:0] suite [SUITE_LIMIT];

  typedef struct {
    string name;
    int input_base;
    int file_length;
    int send_length;
    int output_base;
    int output_length;
    int error_code;
    int slow;
    int bad_keep_beat;
    int stall_beat;
    int stall_cycles;
    longint resume_cycle;
    int resume_beats_out;
    longint first_cycle;
    longint last_cycle;
    int beats_out;
    int bytes_accepted;
    int bytes_slack;
    bit started;
    bit input_finished;
    bit output_finished;
    bit failed;
    bit dropped;
    bit accounted;
  } frame_t;

  frame_t frames[$];
  int suite_frames[$];
`ifdef CLOCK_GATE_PROBE
  longint beat_taken [longint];
`endif

  function automatic int byte_pair(input int position);
    return int'(suite[position]) | (int'(suite[position + 1]) << 8);
  endfunction

  function automatic int add_frame(input string name, input int input_base, input int file_length,
                                   input int output_base, input int output_length, input int error_code,
                                   input int slow);
    frame_t f;
    f.name = name;
    f.input_base = input_base;
    f.file_length = file_length;
    f.send_length = file_length;
    f.output_base = output_base;
    f.output_length = output_length;
    f.error_code = error_code;
    f.slow = slow;
    f.bad_keep_beat = -1;
    f.stall_beat = -1;
    f.stall_cycles = 0;
    f.resume_cycle = 0;
    f.resume_beats_out = 0;
    f.first_cycle = 0;
    f.last_cycle = 0;
    f.beats_out = 0;
    f.bytes_accepted = 0;
    f.bytes_slack = 0;
    f.started = 1'b0;
    f.input_finished = 1'b0;
    f.output_finished = 1'b0;
    f.failed = 1'b0;
    f.dropped = 1'b0;
    f.accounted = 1'b0;
    frames.push_back(f);
    return frames.size() - 1;
  endfunction

  function automatic int copy_frame(input int source, input string name);
    frame_t f;
    f = frames[source];
    return add_frame(name, f.input_base, f.file_length, f.output_base, f.output_length, f.error_code, f.slow);
  endfunction

  int suite_end = 0;

  // With append set, the suite is loaded behind the one before, whose frames stay valid.
  task automatic load_suite(input string name, input bit append = 1'b0);
    string path;
    int handle;
    int position;
    int input_length;
    int output_length;
    path = {cases_dir, "/", name, ".hex"};
    suite_frames.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    if (!append) begin
      for (int i = 0; i < SUITE_LIMIT; i++) suite[i] = 8'h00;
      suite_end = 0;
    end
    $readmemh(path, suite, suite_end);
    position = suite_end;
    forever begin
      if (position + 8 > SUITE_LIMIT) begin
        fail($sformatf("%s has no end record", path));
        break;
      end
      input_length = byte_pair(position);
      output_length = byte_pair(position + 2);
      if (input_length == 0 && output_length == 0) break;
      if (output_length != 0 && output_length != FRAME_BYTES) fail($sformatf("%s record %0d has output length %0d", path, suite_frames.size(), output_length));
      if ((output_length == 0) != (suite[position + 4] != 0)) fail($sformatf("%s record %0d has error code %0d with output length %0d", path, suite_frames.size(), suite[position + 4], output_length));
      suite_frames.push_back(add_frame($sformatf("%s[%0d]", name, suite_frames.size()), position + 8, input_length,
                                       position + 8 + input_length, output_length, suite[position + 4], suite[position + 5] & 1));
      position += 8 + input_length + output_length;
    end
    suite_end = position + 8;
    $display("suite %s: %0d frames", name, suite_frames.size());
    if (suite_frames.size() == 0) fail($sformatf("%s holds no frames", path));
  endtask

  function automatic logic [7:0] input_byte(input int f, input int index);
    if (index < frames[f].file_length) return suite[frames[f].input_base + index];
    return 8'h00;
  endfunction

  // expected register state
  logic [31:0] expect_frame_count = '0;
  logic [31:0] expect_error_count = '0;
  logic [31:0] expect_bytes_in = '0;
  int expect_bytes_slack = 0;
  logic [31:0] expect_bytes_out = '0;
  logic [1:0] expect_irq_status = '0;
  logic [31:0] expect_last_latency = '0;
  logic [3:0] expect_last_error = '0;
  logic [1:0] irq_enable = '0;
  int frames_done = 0;
  longint longest_latency = 0;

  // CONTROL enable as last written, and the cycle from which the core has it
  bit enable_zero = 1'b0;
  longint enable_zero_from = 0;

  task automatic reset_register_model();
    enable_zero = 1'b0;
    expect_frame_count = '0;
    expect_error_count = '0;
    expect_bytes_in = '0;
    expect_bytes_slack = 0;
    expect_bytes_out = '0;
    expect_irq_status = '0;
    expect_last_latency = '0;
    expect_last_error = '0;
    irq_enable = '0;
  endtask

  task automatic clear_counter_model();
    expect_frame_count = '0;
    expect_error_count = '0;
    expect_bytes_in = '0;
    expect_bytes_slack = 0;
    expect_bytes_out = '0;
  endtask

  // counted once both input and output have ended
  task automatic account(input int f);
    if (frames[f].accounted || frames[f].dropped || !frames[f].input_finished || !frames[f].output_finished) return;
    frames[f].accounted = 1'b1;
    if (frames[f].failed) begin
      expect_error_count += 1;
      expect_irq_status[1] = 1'b1;
      expect_last_error = frames[f].error_code[3:0];
    end else begin
      expect_frame_count += 1;
      expect_irq_status[0] = 1'b1;
      expect_bytes_out += FRAME_BYTES;
    end
    expect_bytes_in += frames[f].bytes_accepted;
    expect_bytes_slack += frames[f].bytes_slack;
  endtask

`ifdef CLOCK_GATE_PROBE
  // gated clocks
  // A probe bound into every clock gate cell counts the rising edges of its gated clock in
  // clock_gate_probe_pkg. The counts are read a sixteenth of a period after each clk edge, when the edge has
  // been counted.
  localparam int GATES = 9;
  localparam int GATE_HUFFMAN = 0;
  localparam int GATE_DECODER = 1;
  localparam int GATE_FSE = 5;
  localparam int GATE_SEQUENCE = 8;
  localparam int TRACE_CYCLES = 4096;
  localparam string GATE_NAMES [GATES] = '{"Huffman table builder", "literal decoder 0", "literal decoder 1",
    "literal decoder 2", "literal decoder 3", "literal length table builder", "offset table builder",
    "match length table builder", "sequence decoder"};

  int gate_edges [GATES];
  int gate_counted [GATES];
  bit gate_found [GATES];
  int gate_cells = 0;
  bit [GATES-1:0] gate_ran = '0;
  bit gate_check_on = 1'b0;
  bit gate_reset_seen = 1'b0;
  longint idle_cycles_checked = 0;
  longint reset_cycles_checked = 0;
  int spans_checked = 0;
  longint gate_idle_from = 0;
  bit [GATES-1:0] gate_trace [TRACE_CYCLES];
  bit [GATES-1:0] ended_trace [TRACE_CYCLES];
  int ended_frame = -1;
  bit spans_valid = 1'b0;
  int span_start [GATES];
  int span_stop [GATES];
  longint trace_first = -1;
  int cell_unit [$];

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int gate_unit(input string path);
    if (has_text(path, "u_clock_gate_huffman")) return GATE_HUFFMAN;
    if (has_text(path, "u_clock_gate_sequence")) return GATE_SEQUENCE;
    for (int k = 0; k < 4; k++) if (has_text(path, $sformatf("g_decoder[%0d].", k))) return GATE_DECODER + k;
    for (int t = 0; t < 3; t++) if (has_text(path, $sformatf("g_fse_gate[%0d].", t))) return GATE_FSE + t;
    return -1;
  endfunction

  function automatic int register_gate(input string path);
    int unit;
    unit = gate_unit(path);
    gate_cells++;
    if (unit < 0) begin
      $display("BENCH FAIL: clock gate cell %s belongs to no unit", path);
      failures++;
    end else begin
      if (gate_found[unit]) begin
        $display("BENCH FAIL: a second clock gate cell for the %s at %s", GATE_NAMES[unit], path);
        failures++;
      end
      gate_found[unit] = 1'b1;
    end
    return unit;
  endfunction

  // cells whose probes started since the last read, then the edges of each unit's cells
  function automatic void read_gate_edges();
    while (cell_unit.size() < clock_gate_probe_pkg::cell_paths.size())
      cell_unit.push_back(register_gate(clock_gate_probe_pkg::cell_paths[cell_unit.size()]));
    foreach (gate_edges[u]) gate_edges[u] = 0;
    foreach (cell_unit[c]) if (cell_unit[c] >= 0) gate_edges[cell_unit[c]] += clock_gate_probe_pkg::cell_edges[c];
  endfunction

  function automatic string gate_list(input bit [GATES-1:0] units);
    string text;
    text = "";
    for (int u = 0; u < GATES; u++) begin
      if (units[u]) text = {text, (text == "") ? "" : ", ", GATE_NAMES[u]};
    end
    return text;
  endfunction
`endif

  // input stream source
  int send_queue[$];
  int flight_queue[$];
  bit source_gaps = 1'b0;
  bit source_stop = 1'b0;
  bit source_busy = 1'b0;
  int input_frame = -1;
  longint source_start_cycle = 0;
  longint stream_handshakes = 0;

  task automatic drive_beat(input int f, input int beat, input int beats);
    logic [255:0] data;
    logic [31:0] keep;
    int count;
    count = frames[f].send_length - 32 * beat;
    if (count > 32) count = 32;
    for (int i = 0; i < 32; i++) data[8*i +: 8] = (i < count) ? input_byte(f, 32 * beat + i) : 8'h00;
    keep = (count == 32) ? '1 : ((32'd1 << count) - 32'd1);
    if (beat == frames[f].bad_keep_beat) keep = 32'hFFFF_7FFF;
    #(drive_delay);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = (beat == beats - 1);
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_frame(input int f);
    int beats;
    int count;
    input_frame = f;
    beats = (frames[f].send_length + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == frames[f].stall_beat) begin
        #(drive_delay);
        s_axis_tvalid = 1'b0;
        repeat (frames[f].stall_cycles) @(posedge clk);
        if (source_stop) return;
      end
      if (source_gaps && random_below(3) == 0) begin
        #(drive_delay);
        s_axis_tvalid = 1'b0;
        repeat (1 + random_below(4)) @(posedge clk);
        if (source_stop) return;
      end
      drive_beat(f, beat, beats);
      do begin
        @(posedge clk);
        if (source_stop) return;
      end while (!s_axis_tready);
      if (beat == 0) begin
        if (flight_queue.size() != 0) fail($sformatf("%s: first beat accepted before %s left the output stream", frames[f].name, frames[flight_queue[0]].name));
        frames[f].first_cycle = cycle;
        frames[f].started = 1'b1;
        flight_queue.push_back(f);
      end
      if (beat == frames[f].stall_beat) begin
        frames[f].resume_cycle = cycle;
        frames[f].resume_beats_out = frames[f].beats_out;
      end
`ifdef CLOCK_GATE_PROBE
      beat_taken[longint'(f) * 128 + beat] = cycle;
`endif
      count = frames[f].send_length - 32 * beat;
      if (count > 32) count = 32;
      frames[f].bytes_accepted += count;
      if (beat == frames[f].bad_keep_beat) frames[f].bytes_slack += 32;
    end
    frames[f].input_finished = 1'b1;
    account(f);
  endtask

  initial begin
    int f;
    wait (clocks_running);
    forever begin
      if (send_queue.size() == 0 || cycle < source_start_cycle || source_stop) begin
        if (s_axis_tvalid && !source_stop) begin
          #(drive_delay);
          s_axis_tvalid = 1'b0;
        end
        @(posedge clk);
      end else begin
        f = send_queue.pop_front();
        source_busy = 1'b1;
        send_frame(f);
        source_busy = 1'b0;
      end
    end
  end

  // output stream sink
  bit sink_random = 1'b0;
  logic sink_ready = 1'b0;
  bit sink_hold = 1'b0;
  bit sink_force = 1'b0;
  bit core_held = 1'b1;
  int beat_failures = 0;

  task automatic end_frame(input int f, input bit failed);
    longint latency;
    frames[f].last_cycle = cycle;
    frames[f].failed = failed;
    frames[f].output_finished = 1'b1;
    void'(flight_queue.pop_front());
`ifdef CLOCK_GATE_PROBE
    ended_trace = gate_trace;
    ended_frame = f;
    gate_idle_from = cycle + 1;
    if (!failed && frames[f].error_code == 0) check_gate_spans(f);
`endif
    latency = cycle - frames[f].first_cycle;
    expect_last_latency = latency[31:0];
    if (latency > longest_latency) longest_latency = latency;
    frames_done++;
    account(f);
  endtask

  task automatic take_beat();
    int f;
    int beat;
    int first_bad;
    logic [7:0] expected;
    if (flight_queue.size() == 0) begin
      fail("output beat with no frame in flight");
      return;
    end
    f = flight_queue[0];
    beat = frames[f].beats_out;
    frames[f].beats_out++;
    if (beat >= FRAME_BEATS) fail($sformatf("%s: output beat %0d, more than %0d", frames[f].name, beat, FRAME_BEATS));
    if (m_axis_tuser[1]) begin
      if (!m_axis_tlast) fail($sformatf("%s: beat %0d has the error flag without tlast", frames[f].name, beat));
      if (frames[f].error_code == 0) fail($sformatf("%s: failed at output beat %0d, a good frame was expected", frames[f].name, beat));
      $display("%s: error beat after %0d beats", frames[f].name, beat);
      end_frame(f, 1'b1);
      return;
    end
    if (m_axis_tuser[0] != beat[0]) fail($sformatf("%s: beat %0d has line end flag %0d", frames[f].name, beat, m_axis_tuser[0]));
    if (frames[f].error_code == 0) begin
      first_bad = -1;
      for (int i = 0; i < 32; i++) begin
        expected = suite[frames[f].output_base + 32 * beat + i];
        if (m_axis_tdata[8*i +: 8] !== expected && first_bad < 0) first_bad = i;
      end
      if (first_bad >= 0 && beat_failures < 8) begin
        beat_failures++;
        fail($sformatf("%s: beat %0d byte %0d is %02x, expected %02x", frames[f].name, beat, first_bad,
                       m_axis_tdata[8*first_bad +: 8], suite[frames[f].output_base + 32 * beat + first_bad]));
      end
      if (m_axis_tlast != (beat == FRAME_BEATS - 1)) fail($sformatf("%s: tlast is %0d on beat %0d", frames[f].name, m_axis_tlast, beat));
    end else if (m_axis_tlast) begin
      fail($sformatf("%s: ended without the error flag, error %0d was expected", frames[f].name, frames[f].error_code));
    end
    if (m_axis_tlast) end_frame(f, 1'b0);
  endtask

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && !core_held) begin
      stream_handshakes++;
      take_beat();
    end
    if (s_axis_tvalid && s_axis_tready && !core_held) stream_handshakes++;
    if (sink_force) sink_ready = 1'b1;
    else if (sink_hold || core_held) sink_ready = 1'b0;
    else if (sink_random) sink_ready = (random_below(8) < 5);
    else sink_ready = 1'b1;
    #(drive_delay);
    m_axis_tready = sink_ready;
  end

  // handshakes in reset
  // A domain enters reset at the second rising edge of its clock after the pin falls and leaves it at the second
  // after the pin rises. Handshakes at the edges before entry belong to the frame in flight. In test mode the pin
  // acts at once.
  bit core_in_reset = 1'b0;
  bit lite_in_reset = 1'b0;
  int core_pin_edges = 0;
  int lite_pin_edges = 0;
  int core_reset_stream_handshakes = 0;
  int core_entry_handshakes = 0;
  int core_reset_lite_handshakes = 0;
  int lite_reset_lite_handshakes = 0;
  int lite_entry_handshakes = 0;
  bit lite_held = 1'b1;
  longint lite_handshakes = 0;
  longint write_responses = 0;
  longint read_responses = 0;
  longint writes_completed = 0;
  longint reads_completed = 0;
  bit address_held = 1'b0;
  bit data_held = 1'b0;
  bit response_due = 1'b0;
  bit read_due = 1'b0;

  always @(posedge clk) begin
    int count;
    count = int'(s_axis_tvalid && s_axis_tready) + int'(m_axis_tvalid && m_axis_tready);
    if (test_mode ? !rst_n : core_in_reset) core_reset_stream_handshakes += count;
    else if (!rst_n) core_entry_handshakes += count;
    if (rst_n == core_in_reset) core_pin_edges++;
    else core_pin_edges = 0;
    if (core_pin_edges == 2) begin
      core_in_reset = !rst_n;
      core_pin_edges = 0;
    end
  end

  always @(posedge lite_clk) begin
    int count;
    count = int'(s_axil_awvalid && s_axil_awready) + int'(s_axil_wvalid && s_axil_wready) +
            int'(s_axil_bvalid && s_axil_bready) + int'(s_axil_arvalid && s_axil_arready) +
            int'(s_axil_rvalid && s_axil_rready);
    if (!lite_held) lite_handshakes += count;
    if (test_mode ? !lite_rst_n : lite_in_reset) lite_reset_lite_handshakes += count;
    else if (!lite_rst_n) lite_entry_handshakes += count;
    if (!rst_n) core_reset_lite_handshakes += count;
    if (!lite_held && s_axil_bvalid && s_axil_bready) write_responses++;
    if (!lite_held && s_axil_rvalid && s_axil_rready) read_responses++;
    if (lite_rst_n == lite_in_reset) lite_pin_edges++;
    else lite_pin_edges = 0;
    if (lite_pin_edges == 2) begin
      lite_in_reset = !lite_rst_n;
      lite_pin_edges = 0;
    end

    // accesses in service; the edge at which the register bank enters reset drops them
    if (test_mode ? !lite_rst_n : lite_in_reset) begin
      address_held = 1'b0;
      data_held = 1'b0;
      response_due = 1'b0;
      read_due = 1'b0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) response_due = 1'b0;
      if (s_axil_awvalid && s_axil_awready) address_held = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_held = 1'b1;
      if (address_held && data_held) begin
        address_held = 1'b0;
        data_held = 1'b0;
        response_due = 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) read_due = 1'b0;
      if (s_axil_arvalid && s_axil_arready) read_due = 1'b1;
    end
  end

  // readies and valids change only just after an edge of their own clock, and are low in reset
  bit edge_check_on = 1'b0;
  realtime edge_window = 0.078125;

  function automatic logic [4:0] lite_port_state();
    return {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  endfunction

  initial begin
    wait (clocks_running);
    @(posedge clk);
    edge_check_on = 1'b1;
`ifdef CLOCK_GATE_PROBE
    gate_check_on = 1'b1;
`endif
  end

  always @(s_axis_tready or m_axis_tvalid) begin
    if (edge_check_on && $realtime - clk_edge_time > edge_window)
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b changed %0.3f ns after a clk edge", s_axis_tready, m_axis_tvalid,
                     $realtime - clk_edge_time));
  end

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_arready or s_axil_rvalid) begin
    if (edge_check_on && $realtime - lite_edge_time > edge_window)
      fail($sformatf("AXI4-Lite readies and valids became %b %0.3f ns after a lite_clk edge", lite_port_state(),
                     $realtime - lite_edge_time));
  end

  always @(posedge clk) begin
    #(edge_window);
    if (edge_check_on && core_in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("core in reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
  end

  always @(posedge lite_clk) begin
    #(edge_window);
    if (edge_check_on && lite_in_reset && lite_port_state() !== 5'b0)
      fail($sformatf("register bank in reset: AXI4-Lite readies and valids %b", lite_port_state()));
  end

  // valid held until ready, payload stable meanwhile
  bit protocol_on = 1'b0;
  bit s_waiting = 1'b0;
  bit m_waiting = 1'b0;
  logic [288:0] s_payload = '0;
  logic [258:0] m_payload = '0;

  always @(posedge clk) begin
    if (protocol_on && rst_n && !core_held) begin
      if (m_waiting) begin
        assert (m_axis_tvalid) else fail("m_axis_tvalid fell before the beat was taken");
        assert ({m_axis_tdata, m_axis_tlast, m_axis_tuser} == m_payload) else fail("m_axis payload changed while waiting for tready");
      end
      if (s_waiting && !source_stop) begin
        assert (s_axis_tvalid) else fail("s_axis_tvalid fell before the beat was taken");
        assert ({s_axis_tdata, s_axis_tkeep, s_axis_tlast} == s_payload) else fail("s_axis payload changed while waiting for tready");
      end
    end
    m_waiting <= rst_n && !core_held && m_axis_tvalid && !m_axis_tready;
    s_waiting <= rst_n && !core_held && s_axis_tvalid && !s_axis_tready;
    m_payload <= {m_axis_tdata, m_axis_tlast, m_axis_tuser};
    s_payload <= {s_axis_tdata, s_axis_tkeep, s_axis_tlast};
  end

  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  bit b_waiting = 1'b0;
  bit ar_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [11:0] aw_payload = '0;
  logic [35:0] w_payload = '0;
  logic [1:0] b_payload = '0;
  logic [11:0] ar_payload = '0;
  logic [33:0] r_payload = '0;
  bit lite_source_reset = 1'b0;

  always @(posedge lite_clk) begin
    if (protocol_on && lite_rst_n && !lite_held) begin
      if (b_waiting) begin
        assert (s_axil_bvalid) else fail("s_axil_bvalid fell before the response was taken");
        assert (s_axil_bresp == b_payload) else fail("s_axil_bresp changed while waiting for bready");
      end
      if (r_waiting) begin
        assert (s_axil_rvalid) else fail("s_axil_rvalid fell before the response was taken");
        assert ({s_axil_rdata, s_axil_rresp} == r_payload) else fail("s_axil_rdata changed while waiting for rready");
      end
      if (!lite_source_reset) begin
        if (aw_waiting) assert (s_axil_awvalid && s_axil_awaddr == aw_payload) else fail("write address withdrawn or changed");
        if (w_waiting) assert (s_axil_wvalid && {s_axil_wdata, s_axil_wstrb} == w_payload) else fail("write data withdrawn or changed");
        if (ar_waiting) assert (s_axil_arvalid && s_axil_araddr == ar_payload) else fail("read address withdrawn or changed");
      end
    end
    aw_waiting <= lite_rst_n && !lite_held && s_axil_awvalid && !s_axil_awready;
    w_waiting <= lite_rst_n && !lite_held && s_axil_wvalid && !s_axil_wready;
    b_waiting <= lite_rst_n && !lite_held && s_axil_bvalid && !s_axil_bready;
    ar_waiting <= lite_rst_n && !lite_held && s_axil_arvalid && !s_axil_arready;
    r_waiting <= lite_rst_n && !lite_held && s_axil_rvalid && !s_axil_rready;
    aw_payload <= s_axil_awaddr;
    w_payload <= {s_axil_wdata, s_axil_wstrb};
    b_payload <= s_axil_bresp;
    ar_payload <= s_axil_araddr;
    r_payload <= {s_axil_rdata, s_axil_rresp};
  end

  // Readies and valids in every cycle, whether or not the other side offers a transfer. The next frame's
  // first beat waits until the frame in flight has left the output stream, and for CONTROL enable. The
  // 64th beat is presented only after the frame's input has ended. One write and one read are served at a
  // time, each with its response from the cycle after it is taken.
  longint stream_cycles_checked = 0;
  longint lite_cycles_checked = 0;

  always @(posedge clk) begin
    int head;
    bit input_open;
    #(edge_window);
    if (protocol_on && !core_held && !core_in_reset && !test_mode) begin
      head = (flight_queue.size() != 0) ? flight_queue[0] : -1;
      input_open = input_frame >= 0 && frames[input_frame].started && !frames[input_frame].input_finished
                   && !frames[input_frame].dropped;
      if (s_axis_tready && head >= 0 && frames[head].input_finished)
        fail($sformatf("s_axis_tready is high after the input of %s has ended, before the frame left the output stream", frames[head].name));
      if (s_axis_tready && head < 0 && !input_open && enable_zero && cycle >= enable_zero_from)
        fail("s_axis_tready is high for a new frame while CONTROL enable is 0");
      if (m_axis_tvalid && head < 0)
        fail("m_axis_tvalid is high with no frame in flight");
      if (m_axis_tvalid && m_axis_tlast && !m_axis_tuser[1] && head >= 0 && !frames[head].input_finished)
        fail($sformatf("%s: the 64th beat is presented before the input has ended", frames[head].name));
      stream_cycles_checked++;
    end
  end

  always @(posedge lite_clk) begin
    #(edge_window);
    if (protocol_on && !lite_held && !(test_mode ? !lite_rst_n : lite_in_reset)) begin
      if (s_axil_awready && (address_held || response_due))
        fail("s_axil_awready is high while a write is in service");
      if (s_axil_wready && (data_held || response_due))
        fail("s_axil_wready is high while a write is in service");
      if (s_axil_bvalid != response_due)
        fail($sformatf("s_axil_bvalid is %b, a write response is %sdue", s_axil_bvalid, response_due ? "" : "not "));
      if (s_axil_arready && read_due)
        fail("s_axil_arready is high while a read is in service");
      if (s_axil_rvalid != read_due)
        fail($sformatf("s_axil_rvalid is %b, read data is %sdue", s_axil_rvalid, read_due ? "" : "not "));
      lite_cycles_checked++;
    end
  end

`ifdef CLOCK_GATE_PROBE
  // gated clock samples
  always @(posedge clk) begin
    #(edge_window);
    read_gate_edges();
    for (int u = 0; u < GATES; u++) begin
      gate_ran[u] = gate_edges[u] != gate_counted[u];
      gate_counted[u] = gate_edges[u];
    end
    if (gate_check_on && gate_cells == GATES && !test_mode && !scan_en) begin
      if (core_in_reset && gate_reset_seen) begin
        reset_cycles_checked++;
        if (gate_ran != '1) fail($sformatf("core in reset: no edge on the gated clock of the %s", gate_list(~gate_ran)));
      end
      if (!core_held && flight_queue.size() == 0 && cycle >= gate_idle_from) begin
        idle_cycles_checked++;
        if (gate_ran != '0) fail($sformatf("no frame in flight: an edge on the gated clock of the %s", gate_list(gate_ran)));
      end
    end
    gate_reset_seen = core_in_reset;
    if (flight_queue.size() != 0) begin
      if (frames[flight_queue[0]].first_cycle != trace_first) begin
        trace_first = frames[flight_queue[0]].first_cycle;
        foreach (gate_trace[i]) gate_trace[i] = '0;
      end
      if (cycle - trace_first < TRACE_CYCLES) gate_trace[cycle - trace_first] = gate_ran;
    end
  end
`endif

  // watchdog
  longint idle_cycles = 0;
  longint last_activity = 0;

  always @(posedge clk) begin
    if (clocks_running) begin
      if (stream_handshakes + lite_handshakes != last_activity) idle_cycles <= 0;
      else idle_cycles <= idle_cycles + 1;
      last_activity <= stream_handshakes + lite_handshakes;
      if (idle_cycles > WATCHDOG_IDLE || cycle > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: no progress in test %s at cycle %0d (%0d frames in flight, %0d queued)",
                 test_name, cycle, flight_queue.size(), send_queue.size());
        $finish;
      end
    end
  end

  // register port
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;

  typedef enum int {WRITE_ADDRESS, WRITE_DATA, READ_ADDRESS} channel_t;

  function automatic logic channel_ready(input channel_t channel);
    case (channel)
      WRITE_ADDRESS: return s_axil_awready;
      WRITE_DATA: return s_axil_wready;
      default: return s_axil_arready;
    endcase
  endfunction

  task automatic wait_lite_ready(input string what, input channel_t channel, output longint accepted);
    int count;
    count = 0;
    do begin
      @(posedge lite_clk);
      count++;
    end while (!channel_ready(channel) && count < LITE_TIMEOUT);
    if (!channel_ready(channel)) fail($sformatf("%s not accepted in %0d lite_clk cycles", what, LITE_TIMEOUT));
    accepted = lite_cycle;
    #(drive_delay);
    case (channel)
      WRITE_ADDRESS: s_axil_awvalid = 1'b0;
      WRITE_DATA: s_axil_wvalid = 1'b0;
      default: s_axil_arvalid = 1'b0;
    endcase
  endtask

  // register port agents, one for writes and one for reads
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
  } lite_request_t;

  lite_request_t write_requests[$];
  lite_request_t read_requests[$];
  int write_tickets = 0;
  int writes_served = 0;
  int read_tickets = 0;
  int reads_served = 0;
  logic [1:0] write_results [int];
  logic [33:0] read_results [int];
  event write_served;
  event read_served;

  initial begin
    lite_request_t request;
    longint address_at;
    longint data_at;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int count;
    logic [1:0] response;
    wait (clocks_running);
    forever begin
      @(posedge lite_clk);
      #(drive_delay);
      if (write_requests.size() != 0) begin
        request = write_requests.pop_front();
        address_at = 0;
        data_at = 0;
        response = 2'b11;
        if (request.response_delay > 0) s_axil_bready = 1'b0;
        address_done = 1'b0;
        data_done = 1'b0;
        count = 0;
        while (!(address_done && data_done) && count <= LITE_TIMEOUT) begin
          if (count == request.address_delay) begin
            s_axil_awaddr = request.address;
            s_axil_awvalid = 1'b1;
          end
          if (count == request.data_delay) begin
            s_axil_wdata = request.data;
            s_axil_wstrb = request.strobe;
            s_axil_wvalid = 1'b1;
          end
          @(posedge lite_clk);
          count++;
          address_taken = !address_done && count > request.address_delay && s_axil_awready;
          data_taken = !data_done && count > request.data_delay && s_axil_wready;
          if (address_taken) address_at = lite_cycle;
          if (data_taken) data_at = lite_cycle;
          #(drive_delay);
          if (address_taken) begin
            address_done = 1'b1;
            s_axil_awvalid = 1'b0;
          end
          if (data_taken) begin
            data_done = 1'b1;
            s_axil_wvalid = 1'b0;
          end
        end
        if (!(address_done && data_done)) fail($sformatf("write to %03x not accepted in %0d lite_clk cycles", request.address, LITE_TIMEOUT));
        write_accept_cycle = (address_at > data_at) ? address_at : data_at;
        count = 0;
        if (request.response_delay > 0) begin
          do begin
            @(posedge lite_clk);
            count++;
          end while (!s_axil_bvalid && count < LITE_TIMEOUT);
          repeat (request.response_delay) @(posedge lite_clk);
          #(drive_delay);
          s_axil_bready = 1'b1;
        end
        do begin
          @(posedge lite_clk);
          count++;
        end while (!(s_axil_bvalid && s_axil_bready) && count < LITE_TIMEOUT);
        if (!(s_axil_bvalid && s_axil_bready)) begin
          fail($sformatf("no write response for %03x", request.address));
        end else begin
          if (request.response_delay == 0 && count != 1)
            fail($sformatf("write response for %03x came %0d cycles after the write was accepted", request.address, count));
          response = s_axil_bresp;
          writes_completed++;
        end
        write_results[writes_served + 1] = response;
        writes_served++;
        ->write_served;
      end
    end
  end

  initial begin
    lite_request_t request;
    longint accepted;
    int count;
    logic [33:0] result;
    wait (clocks_running);
    forever begin
      @(posedge lite_clk);
      #(drive_delay);
      if (read_requests.size() != 0) begin
        request = read_requests.pop_front();
        result = {32'd0, 2'b11};
        if (request.response_delay > 0) s_axil_rready = 1'b0;
        s_axil_araddr = request.address;
        s_axil_arvalid = 1'b1;
        wait_lite_ready($sformatf("read address %03x", request.address), READ_ADDRESS, accepted);
        read_accept_cycle = accepted;
        count = 0;
        if (request.response_delay > 0) begin
          do begin
            @(posedge lite_clk);
            count++;
          end while (!s_axil_rvalid && count < LITE_TIMEOUT);
          repeat (request.response_delay) @(posedge lite_clk);
          #(drive_delay);
          s_axil_rready = 1'b1;
        end
        do begin
          @(posedge lite_clk);
          count++;
        end while (!(s_axil_rvalid && s_axil_rready) && count < LITE_TIMEOUT);
        if (!(s_axil_rvalid && s_axil_rready)) begin
          fail($sformatf("no read response for %03x", request.address));
        end else begin
          result = {s_axil_rdata, s_axil_rresp};
          reads_completed++;
        end
        read_results[reads_served + 1] = result;
        reads_served++;
        ->read_served;
      end
    end
  end

  // a request pushed at a lite_clk edge is driven in the cycle that follows that edge
  function automatic int start_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input int address_delay, input int data_delay, input int response_delay);
    write_requests.push_back('{address, data, strobe, address_delay, data_delay, response_delay});
    write_tickets++;
    return write_tickets;
  endfunction

  function automatic int start_read(input logic [11:0] address, input int response_delay);
    read_requests.push_back('{address, 32'd0, 4'd0, 0, 0, response_delay});
    read_tickets++;
    return read_tickets;
  endfunction

  task automatic finish_write(input int ticket, output logic [1:0] response);
    while (writes_served < ticket) @(write_served);
    response = write_results[ticket];
  endtask

  task automatic finish_read(input int ticket, output logic [31:0] data, output logic [1:0] response);
    while (reads_served < ticket) @(read_served);
    {data, response} = read_results[ticket];
  endtask

  task automatic lite_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, input int response_delay,
                                 output logic [1:0] response);
    int ticket;
    @(posedge lite_clk);
    ticket = start_write(address, data, strobe, address_delay, data_delay, response_delay);
    finish_write(ticket, response);
  endtask

  task automatic lite_read_full(input logic [11:0] address, input int response_delay,
                                output logic [31:0] data, output logic [1:0] response);
    int ticket;
    @(posedge lite_clk);
    ticket = start_read(address, response_delay);
    finish_read(ticket, data, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    if (address == REG_CONTROL && data[0]) enable_zero = 1'b0;
    lite_write_full(address, data, 4'hF, 0, 0, 0, response);
    if (response !== OKAY) fail($sformatf("write to %03x answered %0d", address, response));
    if (address == REG_CONTROL && !data[0]) begin
      enable_zero = 1'b1;
      enable_zero_from = cycle + 2;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read_full(address, 0, data, response);
    if (response !== OKAY) fail($sformatf("read of %03x answered %0d", address, response));
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %08x, expected %08x", name, data & mask, expected & mask));
  endtask

  // reset values of every register but ID
  // STATUS and IRQ_ENABLE are left out after a register reset, because a frame is in flight then and the first access writes IRQ_ENABLE.
  localparam logic [11:0] RESET_ADDRESS [14] = '{REG_CONTROL, REG_COMMAND, REG_STATUS, REG_LAST_ERROR, REG_IRQ_STATUS,
    REG_IRQ_ENABLE, REG_FRAME_COUNT, REG_ERROR_COUNT, REG_BYTES_IN, REG_BYTES_OUT, REG_LAST_LATENCY,
    REG_HUFFMAN_CYCLES, REG_STREAM0_CYCLES, REG_SEQUENCE_CYCLES};
  localparam logic [31:0] RESET_VALUE [14] = '{32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] RESET_MASK [14] = '{32'h1, 32'hFFFF_FFFF, 32'h1, 32'hF, 32'h3, 32'h3, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam logic [11:0] READ_ONLY [7] = '{REG_ID, REG_STATUS, REG_LAST_ERROR, REG_LAST_LATENCY,
    REG_HUFFMAN_CYCLES, REG_STREAM0_CYCLES, REG_SEQUENCE_CYCLES};

  task automatic expect_reset_values(input string where, input bit after_access);
    foreach (RESET_ADDRESS[i]) begin
      if (!(after_access && RESET_ADDRESS[i] inside {REG_STATUS, REG_IRQ_ENABLE}))
        expect_register($sformatf("%s register %03x", where, RESET_ADDRESS[i]), RESET_ADDRESS[i], RESET_VALUE[i], RESET_MASK[i]);
    end
  endtask

  // clock and reset tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lite_cycles(input int count);
    repeat (count) @(posedge lite_clk);
  endtask

  // Each reset pin rises just after an edge of its clock, and its synchronizer releases two edges later.
  task automatic release_resets(input int core_edges, input int lite_edges);
    int core_seen;
    int lite_seen;
    core_seen = 0;
    lite_seen = 0;
    while (!rst_n || !lite_rst_n) begin
      @(posedge clk);
      core_seen++;
      if (lite_clk) lite_seen++;
      #(period_ns / 10.0);
      if (!rst_n && core_seen >= core_edges) rst_n = 1'b1;
      if (!lite_rst_n && lite_seen >= lite_edges) begin
        lite_rst_n = 1'b1;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
      end
    end
    while (core_held || lite_held) @(posedge clk);
    @(posedge clk);
    protocol_on = 1'b1;
  endtask

  initial begin
    forever begin
      @(posedge rst_n);
      repeat (2) @(posedge clk);
      core_held = 1'b0;
`ifdef CLOCK_GATE_PROBE
      gate_idle_from = cycle + 2;
`endif
    end
  end

  initial begin
    forever begin
      @(posedge lite_rst_n);
      repeat (2) @(posedge lite_clk);
      lite_held = 1'b0;
    end
  end

  // traffic tasks
  task automatic queue_frame(input int f);
    send_queue.push_back(f);
  endtask

  task automatic wait_frame(input int f, input int limit = 40000);
    int count;
    count = 0;
    while (!(frames[f].output_finished && frames[f].input_finished) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail($sformatf("%s did not finish", frames[f].name));
  endtask

  task automatic wait_quiet();
    int count;
    count = 0;
    while ((send_queue.size() != 0 || source_busy || flight_queue.size() != 0) && count < 2000000) begin
      @(posedge clk);
      count++;
    end
    wait_cycles(24);
  endtask

  task automatic serve_serial(input int f);
    queue_frame(f);
    finish_serial(f);
  endtask

  task automatic finish_serial(input int f);
    wait_frame(f);
    wait_cycles(16);
    if (frames[f].error_code != 0) expect_register($sformatf("LAST_ERROR after %s", frames[f].name), REG_LAST_ERROR, frames[f].error_code, 32'hF);
  endtask

  task automatic run_suite_frames(input bit serial);
    int list[$];
    list = suite_frames;
    foreach (list[i]) begin
      if (serial) run_serial(list[i]);
      else queue_frame(list[i]);
    end
    wait_quiet();
  endtask

  task automatic serve_counter_check(input string where);
    logic [31:0] data;
    wait_quiet();
    expect_register({where, ": FRAME_COUNT"}, REG_FRAME_COUNT, expect_frame_count);
    expect_register({where, ": ERROR_COUNT"}, REG_ERROR_COUNT, expect_error_count);
    expect_register({where, ": BYTES_OUT"}, REG_BYTES_OUT, expect_bytes_out);
    read_register(REG_BYTES_IN, data);
    if (data > expect_bytes_in || data < expect_bytes_in - expect_bytes_slack)
      fail($sformatf("%s: BYTES_IN reads %0d, expected %0d (less up to %0d)", where, data, expect_bytes_in, expect_bytes_slack));
    expect_register({where, ": LAST_LATENCY"}, REG_LAST_LATENCY, expect_last_latency);
    expect_register({where, ": LAST_ERROR"}, REG_LAST_ERROR, expect_last_error, 32'hF);
    expect_register({where, ": STATUS"}, REG_STATUS, 32'd0, 32'h1);
    expect_register({where, ": IRQ_STATUS"}, REG_IRQ_STATUS, expect_irq_status, 32'h3);
    if (irq !== |(expect_irq_status & irq_enable)) fail($sformatf("%s: irq is %b with status %b and enable %b", where, irq, expect_irq_status, irq_enable));
    write_register(REG_IRQ_STATUS, 32'h3);
    expect_irq_status = '0;
    expect_register({where, ": IRQ_STATUS after clearing"}, REG_IRQ_STATUS, 32'd0, 32'h3);
    $display("%s: %0d good, %0d failed, %0d bytes in, %0d bytes out, last latency %0d",
             where, expect_frame_count, expect_error_count, expect_bytes_in, expect_bytes_out, expect_last_latency);
  endtask

  // Serial frames and counter checks are served by their own processes. Inlined at every call site they made the simulator build take minutes.
  int serial_requests = 0;
  int serial_served = 0;
  int serial_frame = 0;
  event serial_request_event;
  event serial_served_event;
  int counter_check_requests = 0;
  int counter_checks_served = 0;
  string counter_check_name = "";
  event counter_check_event;
  event counter_check_served_event;

  task automatic run_serial(input int f);
    serial_frame = f;
    serial_requests++;
    ->serial_request_event;
    while (serial_served < serial_requests) @(serial_served_event);
  endtask

  task automatic check_counters(input string where);
    counter_check_name = where;
    counter_check_requests++;
    ->counter_check_event;
    while (counter_checks_served < counter_check_requests) @(counter_check_served_event);
  endtask

  initial begin
    forever begin
      while (serial_served == serial_requests) @(serial_request_event);
      serve_serial(serial_frame);
      serial_served++;
      ->serial_served_event;
    end
  end

  initial begin
    forever begin
      while (counter_checks_served == counter_check_requests) @(counter_check_event);
      serve_counter_check(counter_check_name);
      counter_checks_served++;
      ->counter_check_served_event;
    end
  end

  // The pin falls and rises between two edges, at the given fraction of the clk period. From the edge before the fall
  // the source keeps a beat offered and the sink stays ready, so a ready or valid left high in reset shows as a
  // handshake. Beats taken at the two edges before the engine enters reset belong to the frame in flight.
  task automatic core_reset_pulse(input int low_cycles, input int next_frame, input real fraction);
    longint release_cycle;
    int handshakes_before;
    int entry_before;
    logic [1:0] before_fall;
    @(posedge clk);
    #(drive_delay);
    handshakes_before = core_reset_stream_handshakes;
    entry_before = core_entry_handshakes;
    core_held = 1'b1;
    source_stop = 1'b1;
    sink_force = 1'b1;
    m_axis_tready = 1'b1;
    if (!s_axis_tvalid) begin
      s_axis_tvalid = 1'b1;
      s_axis_tkeep = '1;
    end
    #(fraction * period_ns - drive_delay);
    before_fall = {s_axis_tready, m_axis_tvalid};
    rst_n = 1'b0;
    #(period_ns / 20.0);
    if ({s_axis_tready, m_axis_tvalid} !== before_fall)
      fail($sformatf("s_axis_tready and m_axis_tvalid went from %b to %b as rst_n fell between two edges", before_fall,
                     {s_axis_tready, m_axis_tvalid}));

    // drop whatever was in flight
    foreach (flight_queue[i]) frames[flight_queue[i]].dropped = 1'b1;
    flight_queue.delete();
    foreach (send_queue[i]) frames[send_queue[i]].dropped = 1'b1;
    send_queue.delete();
    repeat (low_cycles) @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    source_start_cycle = release_cycle + 1;
    if (next_frame >= 0) send_queue.push_back(next_frame);

    // the engine leaves reset at the second edge, and the next frame's first beat goes at the third
    @(posedge clk);
    #(drive_delay);
    s_axis_tvalid = 1'b0;
    sink_force = 1'b0;
    source_stop = 1'b0;
    repeat (2) @(posedge clk);
    #(drive_delay);
    if (core_reset_stream_handshakes != handshakes_before)
      fail($sformatf("%0d stream handshakes while the engine was in reset", core_reset_stream_handshakes - handshakes_before));
    $display("core reset at %0.2f of a cycle: %0d stream handshakes between the fall of rst_n and entry into reset", fraction,
             core_entry_handshakes - entry_before);
    if (next_frame >= 0 && (!frames[next_frame].started || frames[next_frame].first_cycle != release_cycle + 2))
      fail($sformatf("%s: first beat after the core reset not accepted in the first cycle after release", frames[next_frame].name));
  endtask

  // Outside test mode the pin falls and rises between two edges, at the given fraction of the lite_clk period after
  // one, and the register bank leaves reset at the second lite_clk edge after the rise. Without align the fall
  // comes in the current lite_clk cycle if it is early enough. In test mode the synchronizer is bypassed.
  longint lite_release_cycle = 0;

  task automatic lite_reset_pulse(input int low_cycles, input real fraction, input bit align = 1'b1);
    logic [4:0] before_fall;
    int entry_before;
    realtime lite_period;
    if (test_mode) begin
      @(posedge lite_clk);
      #(period_ns / 10.0);
      lite_rst_n = 1'b0;
      lite_held = 1'b1;
      #(period_ns / 10.0);
      if (lite_port_state() !== 5'b0) fail("test mode: an AXI4-Lite ready or valid is high while lite_rst_n is low");
      repeat (low_cycles) @(posedge lite_clk);
      #(period_ns / 10.0);
      lite_rst_n = 1'b1;
      reset_register_model();
      return;
    end
    lite_period = 2.0 * period_ns;
    enable_zero = 1'b0;
    if (align || $realtime >= lite_edge_time + fraction * lite_period) @(posedge lite_clk);
    #(lite_edge_time + fraction * lite_period - $realtime);
    entry_before = lite_entry_handshakes;
    before_fall = lite_port_state();
    lite_rst_n = 1'b0;
    lite_held = 1'b1;
    #(period_ns / 20.0);
    if (lite_port_state() !== before_fall)
      fail($sformatf("AXI4-Lite readies and valids went from %b to %b as lite_rst_n fell between two edges", before_fall,
                     lite_port_state()));
    repeat (low_cycles) @(posedge lite_clk);
    #(fraction * lite_period);
    lite_rst_n = 1'b1;
    lite_release_cycle = lite_cycle;
    reset_register_model();
    $display("register reset at %0.2f of a lite_clk cycle: %0d AXI4-Lite handshakes between the fall of lite_rst_n and entry into reset",
             fraction, lite_entry_handshakes - entry_before);
  endtask

  // runs
  task automatic run_workload();
    int list[$];
    int done;
    logic [31:0] latency, huffman, stream0, sequence_cycles;
    string kind;
    load_suite("workload");
    list = suite_frames;
    foreach (list[i]) queue_frame(list[i]);
    foreach (list[i]) begin
      wait_frame(list[i]);
      wait_cycles(8);
      read_register(REG_LAST_LATENCY, latency);
      read_register(REG_HUFFMAN_CYCLES, huffman);
      read_register(REG_STREAM0_CYCLES, stream0);
      read_register(REG_SEQUENCE_CYCLES, sequence_cycles);
`ifdef CLOCK_GATE_PROBE
      check_gate_ends(list[i], int'(huffman), int'(stream0), int'(sequence_cycles));
`endif
      if (latency != frames[list[i]].last_cycle - frames[list[i]].first_cycle)
        fail($sformatf("%s: LAST_LATENCY %0d, measured %0d", frames[list[i]].name, latency, frames[list[i]].last_cycle - frames[list[i]].first_cycle));
      kind = frames[list[i]].slow ? "slowest of class" : "reference";
      $display("%s (%s): latency %0d, huffman_cycles %0d, stream0_cycles %0d, sequence_cycles %0d",
               frames[list[i]].name, kind,
               frames[list[i]].last_cycle - frames[list[i]].first_cycle, huffman, stream0, sequence_cycles);
    end
    check_counters("workload");
    $display("FIGURE frame_cycles %0d", longest_latency);
  endtask

  task automatic run_plain_suite(input string name);
    load_suite(name);
    run_suite_frames(1'b0);
    check_counters(name);
  endtask

  task automatic run_errors();
    int base;
    int f;
    int held;
    load_suite("errors");
    run_suite_frames(1'b1);
    check_counters("errors suite");

    // error classes made by the bench from a good frame
    load_suite("random");
    base = suite_frames[0];

    f = copy_frame(base, "bad tkeep");
    frames[f].bad_keep_beat = 1;
    frames[f].output_length = 0;
    frames[f].error_code = 15;
    run_serial(f);

    f = copy_frame(base, "aborted");
    frames[f].output_length = 0;
    frames[f].error_code = 13;
    queue_frame(f);
    while (!frames[f].started) @(posedge clk);
    wait_cycles(24);
    write_register(REG_COMMAND, 32'h1);
    finish_serial(f);

    f = copy_frame(base, "input past 2048 bytes");
    frames[f].send_length = FRAME_BYTES + 64;
    frames[f].output_length = 0;
    frames[f].error_code = 8;
    run_serial(f);

    f = copy_frame(base, "early tlast");
    frames[f].send_length = frames[f].file_length / 2;
    frames[f].output_length = 0;
    frames[f].error_code = 7;
    run_serial(f);

    f = copy_frame(suite_frames[1], "good frame after the errors");
    run_serial(f);
    check_counters("made-up errors");

    // bad tkeep on the beat after a long source stall, then the frame again whole
    load_suite("stalls");
    f = copy_frame(suite_frames[0], "bad tkeep after a stall");
    frames[f].stall_beat = 1;
    frames[f].stall_cycles = STALL_CYCLES;
    frames[f].bad_keep_beat = 1;
    frames[f].output_length = 0;
    frames[f].error_code = 15;
    run_serial(f);
    run_serial(copy_frame(suite_frames[0], "stalls[0] after the bad tkeep"));
    check_counters("bad tkeep after a stall");

    // Input past the end of the frame, held back by a source pause before the last beat. The 64th beat can
    // be complete during the pause and must stay held, and the frame then fails with error 8.
    load_suite("errors");
    held = 0;
    foreach (suite_frames[i]) begin
      if (frames[suite_frames[i]].error_code != 8) continue;
      f = copy_frame(suite_frames[i], $sformatf("%s, pause before its last beat", frames[suite_frames[i]].name));
      frames[f].stall_beat = (frames[f].send_length - 1) / 32;
      frames[f].stall_cycles = STALL_CYCLES;
      run_serial(f);
      if (frames[f].resume_beats_out == FRAME_BEATS - 1) begin
        held++;
        $display("%s: 63 beats sent and the 64th held during the pause", frames[f].name);
      end
    end
    if (held == 0) fail("no frame had its 64th beat held during a source pause");
    check_counters("64th beat held in a source pause");
  endtask

  task automatic run_backpressure();
    int f;
    source_gaps = 1'b1;
    sink_random = 1'b1;
    run_plain_suite("random");
    run_plain_suite("formats");

    // source stalls long enough for a table builder to finish while its next word is still missing
    load_suite("stalls");
    foreach (suite_frames[i]) begin
      for (int beat = 1; beat <= 2; beat++) begin
        f = copy_frame(suite_frames[i], $sformatf("%s, stall before beat %0d", frames[suite_frames[i]].name, beat));
        frames[f].stall_beat = beat;
        frames[f].stall_cycles = STALL_CYCLES;
        queue_frame(f);
      end
    end
    wait_quiet();
    load_suite("random");
    foreach (suite_frames[i]) begin
      frames[suite_frames[i]].stall_beat = 1 + random_below(8);
      frames[suite_frames[i]].stall_cycles = STALL_CYCLES;
    end
    run_suite_frames(1'b0);
    check_counters("source stalls");
  endtask

  task automatic run_reset_core();
    int a, b, c, d, e, f;
    int lite_before;
    int ticket;
    logic [1:0] response;
    load_suite("random");
    source_gaps = 1'b1;
    a = suite_frames[0];
    run_serial(a);
    write_register(REG_IRQ_ENABLE, 32'h1);
    irq_enable = 2'b01;
    check_counters("before the core resets");

    // output stalled mid-frame with the next frame offered, and a register write in flight
    b = suite_frames[1];
    c = suite_frames[2];
    d = copy_frame(c, "random[2] after the core reset");
    queue_frame(b);
    queue_frame(c);
    while (!(frames[b].beats_out >= 10)) @(posedge clk);
    sink_hold = 1'b1;
    while (!(frames[c].started == 1'b0 && s_axis_tvalid && m_axis_tvalid)) @(posedge clk);
    wait_cycles(4);
    lite_before = core_reset_lite_handshakes;
    @(posedge lite_clk);
    ticket = start_write(REG_IRQ_ENABLE, 32'h3, 4'hF, 0, 0, 0);
    core_reset_pulse(6, d, 0.3);
    finish_write(ticket, response);
    if (response !== OKAY) fail("register write across the core reset failed");
    sink_hold = 1'b0;
    irq_enable = 2'b11;
    $display("core reset during output: %0d register handshakes while rst_n was low", core_reset_lite_handshakes - lite_before);
    if (frames[c].started) fail("the offered beat was accepted during the core reset");
    wait_frame(d);
    check_counters("after a core reset during output");
    expect_register("IRQ_ENABLE after the core reset", REG_IRQ_ENABLE, 32'h3, 32'h3);
    expect_register("CONTROL after the core reset", REG_CONTROL, 32'h1, 32'h1);

    // input half sent, sink ready
    e = suite_frames[3];
    f = suite_frames[4];
    queue_frame(e);
    while (frames[e].bytes_accepted < 256) @(posedge clk);
    @(posedge lite_clk);
    ticket = start_write(REG_IRQ_ENABLE, 32'h1, 4'hF, 0, 3, 0);
    core_reset_pulse(3, f, 0.7);
    finish_write(ticket, response);
    if (response !== OKAY) fail("register write across the core reset failed");
    irq_enable = 2'b01;
    wait_frame(f);
    check_counters("after a core reset during input");
    expect_register("IRQ_ENABLE after the core reset", REG_IRQ_ENABLE, 32'h1, 32'h3);

    // shortest reset with the engine idle, then traffic goes on
    wait_cycles(40);
    core_reset_pulse(2, suite_frames[5], 0.5);
    for (int i = 6; i < suite_frames.size(); i++) queue_frame(suite_frames[i]);
    check_counters("random suite after the core resets");
  endtask

  task automatic run_reset_lite();
    int a, b, c, bad;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    int read_ticket;
    int write_ticket;
    longint accepted;
    load_suite("random");
    a = suite_frames[0];
    run_serial(a);
    bad = copy_frame(suite_frames[1], "early tlast");
    frames[bad].send_length = frames[bad].file_length / 2;
    frames[bad].output_length = 0;
    frames[bad].error_code = 7;
    run_serial(bad);
    write_register(REG_IRQ_ENABLE, 32'h3);
    irq_enable = 2'b11;
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq is low with both status bits set and enabled");

    // Enable is cleared mid-frame. A write's address is taken before the fall of lite_rst_n and its data at the
    // first edge after it, so its response comes at the entry edge. A read offered after that first edge is taken at
    // the entry edge and must never be answered.
    b = suite_frames[2];
    queue_frame(b);
    while (!frames[b].started) @(posedge clk);
    write_register(REG_CONTROL, 32'h0);
    @(posedge lite_clk);
    #(drive_delay);
    s_axil_awaddr = REG_FRAME_COUNT;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_0100;
    s_axil_wstrb = 4'hF;
    wait_lite_ready("write address before the register reset", WRITE_ADDRESS, accepted);
    s_axil_wvalid = 1'b1;
    lite_source_reset = 1'b1;
    fork
      begin
        @(posedge lite_clk);
        #(drive_delay);
        s_axil_araddr = REG_ID;
        s_axil_arvalid = 1'b1;
      end
    join_none
    lite_reset_pulse(5, 0.7, 1'b0);
    @(posedge lite_clk);
    #(drive_delay);
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    lite_source_reset = 1'b0;
    if (frames[b].output_finished) fail("the frame ended during the register reset, so the test did not cover a frame in flight");

    // first access after release, a read and a write of IRQ_ENABLE together, driven once the bank has left reset
    read_ticket = start_read(REG_IRQ_ENABLE, 0);
    write_ticket = start_write(REG_IRQ_ENABLE, 32'h1, 4'hF, 0, 0, 0);
    finish_read(read_ticket, data, response);
    finish_write(write_ticket, write_response);
    if (write_response !== OKAY) fail("first write after the register reset failed");
    $display("after the register reset: read accepted %0d and write %0d lite_clk cycles after the rise of lite_rst_n",
             read_accept_cycle - lite_release_cycle, write_accept_cycle - lite_release_cycle);
    if (read_accept_cycle != lite_release_cycle + 2 && write_accept_cycle != lite_release_cycle + 2)
      fail("no access accepted in the first lite_clk cycle after the register bank left reset");
    if (lite_reset_lite_handshakes != 0) fail($sformatf("%0d AXI4-Lite handshakes while the register bank was in reset", lite_reset_lite_handshakes));
    irq_enable = 2'b01;
    if (response !== OKAY || (data & 32'h3) != ((read_accept_cycle > write_accept_cycle) ? 32'h1 : 32'h0))
      fail($sformatf("first read of IRQ_ENABLE after the register reset: %08x, response %0d", data, response));
    expect_reset_values("after the register reset,", 1'b1);
    if (irq !== 1'b0) fail("irq is high after the register reset");
    expect_register("STATUS with the frame in flight", REG_STATUS, 32'h1, 32'h1);
    if (frames[b].output_finished) fail("the frame ended before the registers were checked");

    // the frame in flight ends, is counted, and enable is back to 1
    wait_frame(b);
    wait_cycles(16);
    if (irq !== 1'b1) fail("irq is low after a good frame with done enabled");
    if (write_responses != writes_completed) fail($sformatf("%0d write responses for %0d writes", write_responses, writes_completed));
    check_counters("frame across the register reset");
    c = suite_frames[3];
    run_serial(c);
    check_counters("frame after the register reset");
    run_test_mode();
  endtask

  // In test mode scan_clk runs in step with lite_clk, which slows to the 10 ns shift period, so the register
  // port keeps its timing while both domains take scan_clk. The mode changes only while both resets are low
  // and every clock is low.
  task automatic enter_test_mode(input bit on);
    wait_quiet();
    edge_check_on = 1'b0;
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    core_held = 1'b1;
    lite_held = 1'b1;
    protocol_on = 1'b0;
    reset_register_model();
    while (lite_clk) @(negedge clk);
    @(negedge clk);
    test_mode = on;
    scan_clock_on = on;
    wait_lite_cycles(3);
    edge_check_on = !on;
  endtask

`ifdef CLOCK_GATE_PROBE
  // With scan_en high every gated clock follows scan_clk. With it low and the engine idle they stay stopped.
  // In a netlist whose gates are other cells the probes are absent, and scan_en is left low because the
  // stitched chains would shift.
  localparam int SHIFT_CYCLES = 4;

  task automatic check_test_enable();
    int start_edges [GATES];
    read_gate_edges();
    if (gate_cells != GATES) begin
      $display("test mode: the test enable of the clock gates is not checked, %0d gate cells found", gate_cells);
      return;
    end
    @(posedge scan_clk);
    #(period_ns / 10.0);
    read_gate_edges();
    start_edges = gate_edges;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge scan_clk);
    #(period_ns / 10.0);
    scan_en = 1'b0;
    read_gate_edges();
    for (int u = 0; u < GATES; u++) begin
      if (gate_edges[u] - start_edges[u] != SHIFT_CYCLES)
        fail($sformatf("test mode, scan_en high: %0d edges of the gated clock of the %s in %0d scan_clk cycles",
                       gate_edges[u] - start_edges[u], GATE_NAMES[u], SHIFT_CYCLES));
    end
    start_edges = gate_edges;
    repeat (SHIFT_CYCLES) @(posedge scan_clk);
    #(period_ns / 10.0);
    read_gate_edges();
    for (int u = 0; u < GATES; u++) begin
      if (gate_edges[u] != start_edges[u])
        fail($sformatf("test mode, scan_en low and the engine idle: %0d edges of the gated clock of the %s",
                       gate_edges[u] - start_edges[u], GATE_NAMES[u]));
    end
  endtask
`endif

  task automatic run_test_mode();
    logic [31:0] data;
    logic [1:0] response;
    enter_test_mode(1'b1);
    #(period_ns / 10.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("test mode, rst_n low: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      fail("test mode: an AXI4-Lite ready or valid is high while lite_rst_n is low");

    // reset pins act with no synchronizer delay
    @(posedge lite_clk);
    #(period_ns / 10.0);
    lite_rst_n = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    lite_read_full(REG_ID, 0, data, response);
    if (response !== OKAY || data !== ID_VALUE) fail($sformatf("test mode: first read of ID after lite_rst_n rises: %08x, response %0d", data, response));
    expect_register("test mode: CONTROL", REG_CONTROL, 32'h1, 32'h1);
    write_register(REG_IRQ_ENABLE, 32'h2);
    expect_register("test mode: IRQ_ENABLE", REG_IRQ_ENABLE, 32'h2, 32'h3);
    if (s_axis_tready !== 1'b0) fail("test mode: s_axis_tready rose while rst_n is low");
    @(posedge lite_clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
    wait_lite_cycles(1);
    #(period_ns / 10.0);
    if (s_axis_tready !== 1'b1) fail("test mode: s_axis_tready is low after the first scan_clk edge with rst_n high");
`ifdef CLOCK_GATE_PROBE
    check_test_enable();
`endif
    lite_reset_pulse(2, 0.2);
    expect_register("test mode: IRQ_ENABLE after lite_rst_n", REG_IRQ_ENABLE, 32'h0, 32'h3);
    if (s_axis_tready !== 1'b1) fail("test mode: s_axis_tready fell with the register reset");

    // back to functional mode
    enter_test_mode(1'b0);
    release_resets(3, 3);
    run_serial(suite_frames[4]);
    check_counters("frame after test mode");
  endtask

  // layout of a frame's first block, for the backward readers: the last byte of streams 0 to 3 and of the
  // sequence bitstream, the end of the jump table and of the table descriptions, and the table states to build
  typedef struct {
    bit usable;
    int last_byte [5];
    int jump_end;
    int tables_end;
    int table_states;
  } layout_t;

  function automatic longint frame_field(input int f, input int start, input int count);
    longint value;
    value = 0;
    for (int i = 0; i < count; i++) value |= longint'(input_byte(f, start + i)) << (8 * i);
    return value;
  endfunction

  function automatic int frame_bits(input int f, input int start, input int offset, input int count);
    logic [7:0] data;
    int value;
    value = 0;
    for (int i = 0; i < count; i++) begin
      data = input_byte(f, start + (offset + i) / 8);
      if (data[(offset + i) % 8]) value |= 1 << i;
    end
    return value;
  endfunction

  // bytes of an FSE table description, read as the Zstandard format defines it
  function automatic int description_bytes(input int f, input int start, output int states);
    int offset;
    int accuracy_log;
    int remaining;
    int threshold;
    int width;
    int largest;
    int value;
    int count;
    int zeros;
    bit previous_zero;
    accuracy_log = frame_bits(f, start, 0, 4) + 5;
    states = 1 << accuracy_log;
    offset = 4;
    remaining = states + 1;
    threshold = states;
    width = accuracy_log + 1;
    previous_zero = 1'b0;
    while (remaining > 1 && offset < 2048) begin
      if (previous_zero) begin
        do begin
          zeros = frame_bits(f, start, offset, 2);
          offset += 2;
        end while (zeros == 3 && offset < 2048);
      end
      largest = 2 * threshold - 1 - remaining;
      value = frame_bits(f, start, offset, width - 1);
      if (value < largest) begin
        offset += width - 1;
      end else begin
        value = frame_bits(f, start, offset, width);
        offset += width;
        if (value >= threshold) value -= largest;
      end
      count = value - 1;
      remaining -= (count < 0) ? -count : count;
      previous_zero = count == 0;
      while (remaining < threshold) begin
        width--;
        threshold >>= 1;
      end
    end
    return (offset + 7) / 8;
  endfunction

  task automatic read_layout(input int f, output layout_t layout);
    int descriptor;
    int position;
    int block_header;
    int literals;
    int first;
    int size_format;
    int header_size;
    int compressed;
    int literals_end;
    int modes;
    int mode;
    int states;
    layout.usable = 1'b0;
    layout.table_states = 0;

    // frame header and block header
    descriptor = input_byte(f, 4);
    position = 5 + ((descriptor & 32) ? 0 : 1) + ((descriptor & 3) == 3 ? 4 : (descriptor & 3));
    case (descriptor >> 6)
      0: position += (descriptor & 32) ? 1 : 0;
      1: position += 2;
      2: position += 4;
      default: position += 8;
    endcase
    block_header = int'(frame_field(f, position, 3));
    layout.last_byte[4] = position + 2 + (block_header >> 3);
    literals = position + 3;
    first = input_byte(f, literals);
    size_format = (first >> 2) & 3;
    if (((block_header >> 1) & 3) != 2 || (first & 3) != 2 || size_format == 0) return;

    // literals section, tree description and jump table
    header_size = size_format + 2;
    compressed = int'(frame_field(f, literals, header_size) >> (4 + (size_format == 1 ? 10 : size_format == 2 ? 14 : 18)));
    literals_end = literals + header_size + compressed;
    position = literals + header_size;
    first = input_byte(f, position);
    position += (first < 128) ? 1 + first : 1 + (first - 126) / 2;
    layout.jump_end = position + 6;
    for (int k = 0; k < 3; k++) begin
      layout.last_byte[k] = (k == 0 ? layout.jump_end : layout.last_byte[k - 1] + 1) + int'(frame_field(f, position + 2 * k, 2)) - 1;
    end
    layout.last_byte[3] = literals_end - 1;

    // sequences section header and table descriptions
    position = literals_end;
    first = input_byte(f, position);
    if (first == 0) return;
    position += (first < 128) ? 1 : (first < 255) ? 2 : 3;
    modes = input_byte(f, position);
    position++;
    for (int shift = 6; shift >= 2; shift -= 2) begin
      mode = (modes >> shift) & 3;
      if (mode == 0) layout.table_states += (shift == 4) ? 32 : 64;
      if (mode == 1) begin
        position++;
        layout.table_states++;
      end
      if (mode == 2) begin
        position += description_bytes(f, position, states);
        layout.table_states += states;
      end
    end
    layout.tables_end = position;
    layout.usable = 1'b1;
  endtask

`ifdef CLOCK_GATE_PROBE
  // Spans of the gated clocks in a good frame of one compressed block with four Huffman streams and
  // sequences. Offsets count from the sample after the edge that took the first beat, which is offset 1.
  function automatic int gate_spans(input int unit, input int from, input int to, output int first, output int last);
    int spans;
    bit previous;
    spans = 0;
    previous = 1'b0;
    first = -1;
    last = -1;
    for (int i = from; i <= to; i++) begin
      if (ended_trace[i][unit]) begin
        if (!previous) spans++;
        if (first < 0) first = i;
        last = i;
      end
      previous = ended_trace[i][unit];
    end
    return spans;
  endfunction

  task automatic check_gate_spans(input int f);
    layout_t layout;
    int length;
    int spans;
    int header_beat;
    longint key;
    int header_offset;
    spans_valid = 1'b0;
    if (gate_cells != GATES) return;
    read_layout(f, layout);
    if (!layout.usable || layout.last_byte[4] != frames[f].file_length - 1) return;
    length = int'(cycle - frames[f].first_cycle);
    header_beat = (layout.last_byte[3] + 1) / 32;
    key = longint'(f) * 128 + header_beat;
    if (length >= TRACE_CYCLES || !beat_taken.exists(key)) return;
    header_offset = int'(beat_taken[key] - frames[f].first_cycle) + 1;

    // one span of a unit's clock for its one start in the block; the table builders and the sequence
    // decoder also take the edge at which the first beat is taken
    for (int u = 0; u < GATES; u++) begin
      spans = gate_spans(u, (u >= GATE_FSE) ? 2 : 1, length, span_start[u], span_stop[u]);
      if (spans != 1) fail($sformatf("%s: the gated clock of the %s ran in %0d spans, expected one", frames[f].name, GATE_NAMES[u], spans));
      if (u >= GATE_FSE && !ended_trace[1][u])
        fail($sformatf("%s: no edge on the gated clock of the %s at the frame start", frames[f].name, GATE_NAMES[u]));
    end

    // units start in the order of the block
    for (int k = 0; k < 4; k++) begin
      if (span_start[GATE_DECODER + k] <= span_stop[GATE_HUFFMAN])
        fail($sformatf("%s: clock of the %s ran from cycle %0d, before the Huffman tables were full at %0d", frames[f].name,
                       GATE_NAMES[GATE_DECODER + k], span_start[GATE_DECODER + k], span_stop[GATE_HUFFMAN]));
    end
    if (span_start[GATE_FSE] <= header_offset)
      fail($sformatf("%s: clock of the %s ran from cycle %0d, before the sequences section header was taken at %0d", frames[f].name,
                     GATE_NAMES[GATE_FSE], span_start[GATE_FSE], header_offset));
    for (int u = GATE_FSE + 1; u <= GATE_SEQUENCE; u++) begin
      if (span_start[u] < span_start[u - 1])
        fail($sformatf("%s: clock of the %s ran from cycle %0d, before that of the %s from %0d", frames[f].name,
                       GATE_NAMES[u], span_start[u], GATE_NAMES[u - 1], span_start[u - 1]));
    end
    spans_valid = 1'b1;
    spans_checked++;
  endtask

  // the spans end with the events that the cycle registers record
  task automatic check_gate_ends(input int f, input int huffman, input int stream0, input int sequence_cycles);
    if (ended_frame != f || !spans_valid) return;
    if (span_stop[GATE_HUFFMAN] != huffman + 1)
      fail($sformatf("%s: the Huffman table builder's clock stopped at cycle %0d, its tables were full at %0d", frames[f].name,
                     span_stop[GATE_HUFFMAN] - 1, huffman));
    if (span_stop[GATE_DECODER] != stream0 + 1)
      fail($sformatf("%s: literal decoder 0's clock stopped at cycle %0d, its last literal was written at %0d", frames[f].name,
                     span_stop[GATE_DECODER] - 1, stream0));
    if (span_start[GATE_SEQUENCE] > sequence_cycles + 1 || span_stop[GATE_SEQUENCE] < sequence_cycles + 1)
      fail($sformatf("%s: the sequence decoder's clock ran from cycle %0d to %0d, its last sequence retired at %0d", frames[f].name,
                     span_start[GATE_SEQUENCE] - 1, span_stop[GATE_SEQUENCE] - 1, sequence_cycles));
  endtask
`endif

  // The reference frame is sent with a long pause of the source, placed so that the tables of each stream are
  // ready before the stream's last byte has arrived. The backward readers then wait for input. Frames that end
  // before a stream's last byte must fail with error 7.
  int pause_cycles = 600;
  localparam int PAUSE_BEATS = 10;
  localparam int SEQUENCE_SETUP_CYCLES = 100;

  task automatic run_source_pause();
    int base;
    int f;
    int pauses[$];
    int lengths[$];
    int beat;
    int arrival;
    bit covered [5];
    bit ready;
    logic [31:0] huffman;
    string target_names [5] = '{"stream 0", "stream 1", "stream 2", "stream 3", "sequence bitstream"};
    layout_t layout;
    load_suite("workload");
    base = suite_frames[0];
    read_layout(base, layout);
    if (!layout.usable) begin
      fail("workload[0] does not start with a block of four Huffman streams and sequences");
      return;
    end
    $display("%s: jump table ends at byte %0d, last bytes %0d, %0d, %0d, %0d, sequence tables end at byte %0d, bitstream ends at byte %0d",
             frames[base].name, layout.jump_end, layout.last_byte[0], layout.last_byte[1], layout.last_byte[2],
             layout.last_byte[3], layout.tables_end, layout.last_byte[4]);

    // a pause after ten beats, and one before the beat that holds each stream's last byte
    pauses.push_back(PAUSE_BEATS);
    foreach (layout.last_byte[k]) begin
      beat = layout.last_byte[k] / 32;
      if (!(beat inside {pauses})) pauses.push_back(beat);
    end
    foreach (covered[k]) covered[k] = 1'b0;
    foreach (pauses[i]) begin
      f = copy_frame(base, $sformatf("%s, %0d cycles pause after %0d beats", frames[base].name, pause_cycles, pauses[i]));
      frames[f].stall_beat = pauses[i];
      frames[f].stall_cycles = pause_cycles;
      run_serial(f);
      read_register(REG_HUFFMAN_CYCLES, huffman);
      arrival = int'(frames[f].resume_cycle - frames[f].first_cycle);
      $display("%s: beat %0d taken at cycle %0d, Huffman tables full at cycle %0d", frames[f].name, pauses[i], arrival, huffman);
      foreach (layout.last_byte[k]) begin
        if (32 * pauses[i] > layout.last_byte[k]) continue;
        if (k < 4) ready = 32 * pauses[i] >= layout.jump_end && huffman != 0 && huffman < arrival;
        else ready = 32 * pauses[i] >= layout.tables_end && pause_cycles >= layout.table_states / 2 + SEQUENCE_SETUP_CYCLES;
        if (ready && !covered[k])
          $display("%s: tables ready before its last byte (byte %0d, beat %0d) arrived", target_names[k], layout.last_byte[k], pauses[i]);
        covered[k] |= ready;
      end
    end

    // Sequence tables are taken as ready once their descriptions are in and the pause covers two states a cycle
    // with margin. No register shows when they are built.
    foreach (covered[k]) if (!covered[k]) fail($sformatf("source_pause: no run had the tables of %s ready before its last byte", target_names[k]));

    // input that ends before a stream's last byte, with the pause before the last beat sent
    foreach (layout.last_byte[k]) begin
      lengths.delete();
      lengths.push_back(layout.last_byte[k]);
      if (layout.last_byte[k] % 32 != 0) lengths.push_back(layout.last_byte[k] - layout.last_byte[k] % 32);
      foreach (lengths[i]) begin
        f = copy_frame(base, $sformatf("%s, input ends at byte %0d before the last byte of %s", frames[base].name, lengths[i], target_names[k]));
        frames[f].send_length = lengths[i];
        frames[f].stall_beat = (lengths[i] - 1) / 32;
        frames[f].stall_cycles = pause_cycles;
        frames[f].output_length = 0;
        frames[f].error_code = 7;
        run_serial(f);
      end
    end
    check_counters("source pauses");
  endtask

  // The next frame is offered while the sink holds the current frame's last beats. Its first beat may be taken only
  // after the current frame has left the output stream.
  localparam int OVERLAP_HOLD = 700;

  task automatic overlap_pair(input int first, input int second);
    queue_frame(first);
    queue_frame(second);
    while (frames[first].beats_out < FRAME_BEATS - 4) @(posedge clk);
    sink_hold = 1'b1;
    wait_cycles(OVERLAP_HOLD);
    if (!(frames[first].input_finished && source_busy && s_axis_tvalid && !frames[second].started))
      fail($sformatf("%s was not offered while the sink held %s", frames[second].name, frames[first].name));
    sink_hold = 1'b0;
    wait_frame(second);
    wait_cycles(16);
    if (!frames[first].output_finished || frames[first].failed || frames[first].beats_out != FRAME_BEATS)
      fail($sformatf("%s ended with %0d beats, failed %0d", frames[first].name, frames[first].beats_out, frames[first].failed));
    if (frames[second].first_cycle <= frames[first].last_cycle)
      fail($sformatf("%s: first beat taken at cycle %0d, before %s left the output stream at cycle %0d", frames[second].name,
                     frames[second].first_cycle, frames[first].name, frames[first].last_cycle));
    if (frames[second].error_code != 0) begin
      if (!frames[second].failed || frames[second].beats_out != 1)
        fail($sformatf("%s: %0d beats and failed %0d, expected one error beat", frames[second].name, frames[second].beats_out, frames[second].failed));
      expect_register($sformatf("LAST_ERROR after %s", frames[second].name), REG_LAST_ERROR, frames[second].error_code, 32'hF);
    end
    $display("%s left the output stream at cycle %0d, %s started at cycle %0d", frames[first].name, frames[first].last_cycle,
             frames[second].name, frames[second].first_cycle);
  endtask

  task automatic run_frame_overlap();
    int good_first;
    int good_second;
    int bad_first;
    int bad_second;
    load_suite("workload");
    good_first = copy_frame(suite_frames[0], "workload[0] as the current frame");
    good_second = copy_frame(suite_frames[2], "workload[2] as the next frame");
    bad_first = copy_frame(suite_frames[0], "workload[0] ahead of a bad frame");
    load_suite("errors", 1'b1);
    bad_second = -1;
    foreach (suite_frames[i]) begin
      if (bad_second < 0 && frames[suite_frames[i]].error_code == 1) bad_second = copy_frame(suite_frames[i], "wrong magic number as the next frame");
    end
    if (bad_second < 0) begin
      fail("the errors suite has no frame with error 1");
      return;
    end
    overlap_pair(good_first, good_second);
    check_counters("good frame behind a held frame");
    overlap_pair(bad_first, bad_second);
    check_counters("bad frame behind a held frame");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    int f;
    int same_cycle;
    int read_ticket;
    int write_ticket;
    logic [11:0] unmapped [4] = '{12'h01C, 12'h040, 12'h800, 12'hFFC};
    load_suite("random");

    // identification and reset values
    expect_register("ID", REG_ID, ID_VALUE);
    expect_register("ID at offset 3", REG_ID | 12'h3, ID_VALUE);
    expect_reset_values("reset value of", 1'b0);

    // unmapped offsets
    foreach (unmapped[i]) begin
      lite_read_full(unmapped[i], 0, data, response);
      if (response !== SLVERR || data !== 32'h0) fail($sformatf("read of unmapped %03x: %08x, response %0d", unmapped[i], data, response));
      lite_write_full(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
      if (response !== SLVERR) fail($sformatf("write to unmapped %03x answered %0d", unmapped[i], response));
    end

    // read-only registers ignore writes
    foreach (READ_ONLY[i]) write_register(READ_ONLY[i], 32'hFFFF_FFFF);
    expect_register("ID after a write", REG_ID, ID_VALUE);
    expect_reset_values("after a write to read-only registers,", 1'b0);
    write_register(REG_COMMAND, 32'h0);
    expect_register("COMMAND", REG_COMMAND, 32'h0);

    // read-write registers and byte strobes
    write_register(REG_FRAME_COUNT, 32'h1122_3344);
    write_register(REG_ERROR_COUNT, 32'h5566_7788);
    write_register(REG_BYTES_IN, 32'h99AA_BBCC);
    write_register(REG_BYTES_OUT, 32'hDDEE_FF00);
    expect_register("FRAME_COUNT", REG_FRAME_COUNT, 32'h1122_3344);
    expect_register("ERROR_COUNT", REG_ERROR_COUNT, 32'h5566_7788);
    expect_register("BYTES_IN", REG_BYTES_IN, 32'h99AA_BBCC);
    expect_register("BYTES_OUT", REG_BYTES_OUT, 32'hDDEE_FF00);
    lite_write_full(REG_FRAME_COUNT, 32'hAABB_CCDD, 4'b0101, 0, 0, 0, response);
    expect_register("FRAME_COUNT after strobes 0101", REG_FRAME_COUNT, 32'h11BB_33DD);
    lite_write_full(REG_ERROR_COUNT, 32'h0000_0000, 4'b1000, 0, 0, 0, response);
    expect_register("ERROR_COUNT after strobes 1000", REG_ERROR_COUNT, 32'h0066_7788);
    lite_write_full(REG_BYTES_IN, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, response);
    expect_register("BYTES_IN after strobes 0000", REG_BYTES_IN, 32'h99AA_BBCC);
    write_register(REG_IRQ_ENABLE, 32'h3);
    expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h3, 32'h3);
    write_register(REG_IRQ_ENABLE, 32'h0);
    expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0, 32'h3);

    // address before data, data before address, and a stalled response
    lite_write_full(REG_FRAME_COUNT, 32'h0000_0005, 4'hF, 0, 3, 0, response);
    if (response !== OKAY) fail("write with the address first failed");
    expect_register("FRAME_COUNT after address first", REG_FRAME_COUNT, 32'h5);
    lite_write_full(REG_ERROR_COUNT, 32'h0000_0006, 4'hF, 4, 0, 0, response);
    if (response !== OKAY) fail("write with the data first failed");
    expect_register("ERROR_COUNT after data first", REG_ERROR_COUNT, 32'h6);
    lite_write_full(REG_BYTES_OUT, 32'h0000_0007, 4'hF, 0, 0, 3, response);
    lite_read_full(REG_BYTES_OUT, 3, data, response);
    if (data !== 32'h7 || response !== OKAY) fail($sformatf("BYTES_OUT read with a stalled response: %08x", data));

    // read and write of one register accepted together return the old value
    same_cycle = 0;
    for (int attempt = 0; attempt < 4 && same_cycle == 0; attempt++) begin
      write_register(REG_BYTES_IN, 32'h0000_0010 + attempt);
      @(posedge lite_clk);
      write_ticket = start_write(REG_BYTES_IN, 32'h0000_0020 + attempt, 4'hF, 0, 0, 0);
      read_ticket = start_read(REG_BYTES_IN, 0);
      finish_write(write_ticket, response);
      finish_read(read_ticket, data, response);
      if (read_accept_cycle == write_accept_cycle) begin
        same_cycle = 1;
        if (data !== 32'h0000_0010 + attempt) fail($sformatf("read together with a write returned %08x, expected the old value", data));
      end
      expect_register("BYTES_IN after the write", REG_BYTES_IN, 32'h0000_0020 + attempt);
    end
    if (same_cycle == 0) fail("a read and a write were never accepted in the same cycle");

    // counters wrap, and a frame while enable is 0 waits
    write_register(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    write_register(REG_BYTES_OUT, 32'hFFFF_F800);
    write_register(REG_BYTES_IN, 32'hFFFF_FFF0);
    write_register(REG_ERROR_COUNT, 32'hFFFF_FFFF);
    write_register(REG_CONTROL, 32'h0);
    expect_register("CONTROL", REG_CONTROL, 32'h0, 32'h1);
    f = suite_frames[0];
    queue_frame(f);
    wait_cycles(400);
    if (frames[f].started) fail("a frame was accepted while CONTROL enable was 0");
    expect_register("STATUS while disabled", REG_STATUS, 32'h0, 32'h1);
    write_register(REG_CONTROL, 32'h1);
    while (!frames[f].started) @(posedge clk);
    wait_cycles(20);
    expect_register("STATUS with a frame in flight", REG_STATUS, 32'h1, 32'h1);
    wait_frame(f);
    wait_cycles(16);
    expect_register("FRAME_COUNT after wrapping", REG_FRAME_COUNT, 32'h0);
    expect_register("BYTES_OUT after wrapping", REG_BYTES_OUT, 32'h0);
    expect_register("BYTES_IN after wrapping", REG_BYTES_IN, 32'hFFFF_FFF0 + frames[f].bytes_accepted);
    expect_register("STATUS after the frame", REG_STATUS, 32'h0, 32'h1);
    if (irq !== 1'b0) fail("irq is high with IRQ_ENABLE 0");

    // interrupt enables
    expect_register("IRQ_STATUS after a good frame", REG_IRQ_STATUS, 32'h1, 32'h3);
    write_register(REG_IRQ_ENABLE, 32'h2);
    wait_lite_cycles(2);
    if (irq !== 1'b0) fail("irq is high with only error enabled after a good frame");
    write_register(REG_IRQ_ENABLE, 32'h1);
    wait_lite_cycles(2);
    if (irq !== 1'b1) fail("irq is low with done set and enabled");
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_register("IRQ_STATUS after writing 0", REG_IRQ_STATUS, 32'h1, 32'h3);
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_register("IRQ_STATUS after clearing done", REG_IRQ_STATUS, 32'h0, 32'h3);
    wait_lite_cycles(2);
    if (irq !== 1'b0) fail("irq stays high after done was cleared");

    f = copy_frame(suite_frames[1], "early tlast");
    frames[f].send_length = frames[f].file_length / 2;
    frames[f].output_length = 0;
    frames[f].error_code = 7;
    run_serial(f);
    expect_register("ERROR_COUNT after wrapping", REG_ERROR_COUNT, 32'h0);
    expect_register("IRQ_STATUS after a failed frame", REG_IRQ_STATUS, 32'h2, 32'h3);
    if (irq !== 1'b0) fail("irq is high with error not enabled");
    write_register(REG_IRQ_ENABLE, 32'h2);
    wait_lite_cycles(2);
    if (irq !== 1'b1) fail("irq is low with error set and enabled");
    write_register(REG_IRQ_STATUS, 32'h2);
    wait_lite_cycles(2);
    if (irq !== 1'b0) fail("irq stays high after error was cleared");

    // counters clear by command
    write_register(REG_COMMAND, 32'h2);
    expect_register("FRAME_COUNT after clear", REG_FRAME_COUNT, 32'h0);
    expect_register("ERROR_COUNT after clear", REG_ERROR_COUNT, 32'h0);
    expect_register("BYTES_IN after clear", REG_BYTES_IN, 32'h0);
    expect_register("BYTES_OUT after clear", REG_BYTES_OUT, 32'h0);
    expect_register("COMMAND after clear", REG_COMMAND, 32'h0);
    clear_counter_model();
    expect_irq_status = '0;
    irq_enable = 2'b10;
    run_serial(copy_frame(suite_frames[2], "random[2]"));
    wait_lite_cycles(2);
    if (write_responses != writes_completed || read_responses != reads_completed)
      fail($sformatf("%0d write and %0d read responses for %0d writes and %0d reads", write_responses, read_responses, writes_completed, reads_completed));
    check_counters("registers");
    run_irq_level();
  endtask

  // irq level
  // irq is recorded after every lite_clk edge and held, edge by edge, to the level that IRQ_STATUS and
  // IRQ_ENABLE give from that edge on. Edges are numbered by lite_cycle as read at the edge, as the write
  // agent numbers them. A zero-delay simulation cannot show the glitch of a gate output between edges, so
  // release 1.1 passes these steps as well. That irq leaves the block from a register is checked on the
  // netlist by scripts/check_irq_register.py.
  bit irq_trace_on = 1'b0;
  logic irq_trace [longint];
  longint irq_checked_to = 0;
  longint irq_edges_checked = 0;

  always @(posedge lite_clk) begin
    longint edge_number;
    edge_number = lite_cycle;
    #(edge_window);
    if (irq_trace_on) irq_trace[edge_number] = irq;
  end

  // edges after the last one checked, up to last, with one level before edge change and another from it on
  task automatic check_irq_until(input string what, input longint last, input logic level_before, input longint change,
                                 input logic level_after);
    logic expected;
    while (lite_cycle <= last) @(posedge lite_clk);
    #(2 * edge_window);
    for (longint edge_number = irq_checked_to + 1; edge_number <= last; edge_number++) begin
      expected = (edge_number < change) ? level_before : level_after;
      if (!irq_trace.exists(edge_number))
        fail($sformatf("%s: irq not sampled after lite_clk edge %0d", what, edge_number));
      else if (irq_trace[edge_number] !== expected)
        fail($sformatf("%s: irq is %b after lite_clk edge %0d, expected %b", what, irq_trace[edge_number],
                       edge_number, expected));
      irq_edges_checked++;
    end
    if (last > irq_checked_to) irq_checked_to = last;
  endtask

  // The error beat of a frame with a bad tkeep on its first beat is held at the sink until the input has
  // ended and then released just after a lite_clk edge, so its frame end event reaches the register bank a
  // fixed number of edges later. A write to IRQ_STATUS is taken write_offset edges after that edge.
  task automatic held_error_frame(input string name, input logic [31:0] status_write, input int write_offset,
                                  output longint release_edge, output longint write_edge);
    int f;
    int ticket;
    logic [1:0] response;
    f = copy_frame(suite_frames[3], name);
    frames[f].bad_keep_beat = 0;
    frames[f].output_length = 0;
    frames[f].error_code = 15;
    sink_hold = 1'b1;
    queue_frame(f);
    while (!(frames[f].input_finished && m_axis_tvalid)) @(posedge clk);
    if (!(m_axis_tuser[1] && m_axis_tlast)) fail($sformatf("%s: the beat held at the sink is not the error beat", name));

    @(posedge lite_clk);
    release_edge = lite_cycle;
    if (write_offset == 1) ticket = start_write(REG_IRQ_STATUS, status_write, 4'hF, 0, 0, 0);
    #(drive_delay);
    sink_hold = 1'b0;
    if (write_offset > 1) begin
      repeat (write_offset - 1) @(posedge lite_clk);
      ticket = start_write(REG_IRQ_STATUS, status_write, 4'hF, 0, 0, 0);
    end
    finish_write(ticket, response);
    write_edge = write_accept_cycle;
    if (response !== OKAY) fail($sformatf("%s: write to IRQ_STATUS answered %0d", name, response));
    if (write_edge != release_edge + write_offset)
      fail($sformatf("%s: write taken at lite_clk edge %0d, %0d after the release, not %0d", name, write_edge,
                     write_edge - release_edge, write_offset));
    wait_frame(f);
    wait_cycles(16);
    if (!frames[f].failed || frames[f].beats_out != 1) fail($sformatf("%s: %0d beats, failed %0d", name, frames[f].beats_out, frames[f].failed));
  endtask

  localparam int EVENT_SEARCH = 6;
  localparam logic [31:0] CLEAR_WRITES [2] = '{32'h1, 32'h3};

  task automatic run_irq_level();
    logic [31:0] data;
    longint write_edge;
    longint rise_edge;
    longint release_edge;
    longint event_edge;
    longint release_edges [EVENT_SEARCH + 1];
    longint write_edges [EVENT_SEARCH + 1];
    longint clear_edges [EVENT_SEARCH + 1];
    bit kept [EVENT_SEARCH + 1];
    int event_offset;
    int f;
    @(posedge lite_clk);
    irq_trace.delete();
    irq_trace_on = 1'b1;
    irq_checked_to = lite_cycle;

    // both status bits set with irq masked
    write_register(REG_IRQ_ENABLE, 32'h0);
    irq_enable = 2'b00;
    run_serial(copy_frame(suite_frames[4], "random[4] for done"));
    f = copy_frame(suite_frames[3], "bad tkeep for error");
    frames[f].bad_keep_beat = 0;
    frames[f].output_length = 0;
    frames[f].error_code = 15;
    run_serial(f);
    expect_register("IRQ_STATUS with both bits set", REG_IRQ_STATUS, 32'h3, 32'h3);

    // enable writes: irq rises at the edge that takes 01, holds through 01 to 10 and back, falls with 00
    write_register(REG_IRQ_ENABLE, 32'h1);
    rise_edge = write_accept_cycle;
    check_irq_until("IRQ_ENABLE 00 to 01", rise_edge + 2, 1'b0, rise_edge, 1'b1);
    write_register(REG_IRQ_ENABLE, 32'h2);
    check_irq_until("IRQ_ENABLE 01 to 10 with both status bits set", write_accept_cycle + 2, 1'b1, 0, 1'b1);
    write_register(REG_IRQ_ENABLE, 32'h1);
    check_irq_until("IRQ_ENABLE 10 to 01 with both status bits set", write_accept_cycle + 2, 1'b1, 0, 1'b1);
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_edge = write_accept_cycle;
    check_irq_until("IRQ_ENABLE 01 to 00", write_edge + 2, 1'b1, write_edge, 1'b0);
    write_register(REG_IRQ_STATUS, 32'h3);
    expect_irq_status = '0;
    write_register(REG_IRQ_ENABLE, 32'h2);
    irq_enable = 2'b10;
    check_irq_until("IRQ_STATUS cleared", write_accept_cycle + 2, 1'b0, 0, 1'b0);

    // Edge of the frame end event. A write of 1 to error is taken at successive edges after the release,
    // and the bit stays set only when the write comes no later than the event.
    for (int offset = 1; offset <= EVENT_SEARCH; offset++) begin
      held_error_frame($sformatf("bad tkeep, error cleared %0d edges after the release", offset), 32'h2, offset,
                       release_edges[offset], write_edges[offset]);
      read_register(REG_IRQ_STATUS, data);
      if (data[0]) fail($sformatf("IRQ_STATUS reads %08x after a failed frame alone", data));
      kept[offset] = data[1];
      write_register(REG_IRQ_STATUS, 32'h3);
      clear_edges[offset] = write_accept_cycle;
      expect_irq_status = '0;
    end
    event_offset = 0;
    for (int offset = 1; offset <= EVENT_SEARCH; offset++) if (kept[offset]) event_offset = offset;
    for (int offset = 1; offset <= EVENT_SEARCH; offset++) begin
      if (kept[offset] != (offset <= event_offset))
        fail($sformatf("error kept after a write at %0d edges from the release is %0d, but %0d after a write at %0d",
                       offset, kept[offset], kept[event_offset], event_offset));
    end
    if (event_offset == 0 || event_offset == EVENT_SEARCH)
      fail($sformatf("frame end event not found in the %0d edges after the release of the error beat", EVENT_SEARCH));
    $display("irq level: the frame end event of a released error beat sets IRQ_STATUS %0d lite_clk edges after the release",
             event_offset);

    // with error alone enabled, irq rises at the event and falls at the edge that clears error
    for (int offset = 1; offset <= EVENT_SEARCH; offset++) begin
      event_edge = release_edges[offset] + event_offset;
      check_irq_until($sformatf("error cleared %0d edges after the release", offset),
                      ((write_edges[offset] <= event_edge) ? clear_edges[offset] : write_edges[offset]) - 1,
                      1'b0, event_edge, 1'b1);
    end

    // The failing case of release 1.1. Done is cleared by a write taken at the edge at which a failing frame
    // sets error, both enabled, and irq must stay high. A write that came before the event would show as irq
    // falling, and a write of 11 after it as IRQ_STATUS 0.
    foreach (CLEAR_WRITES[i]) begin
      write_register(REG_IRQ_ENABLE, 32'h2);
      run_serial(copy_frame(suite_frames[4], $sformatf("random[4] for done, then IRQ_STATUS written with %0d", CLEAR_WRITES[i])));
      write_register(REG_IRQ_ENABLE, 32'h3);
      irq_enable = 2'b11;
      rise_edge = write_accept_cycle;
      held_error_frame($sformatf("bad tkeep, IRQ_STATUS written with %0d at the event", CLEAR_WRITES[i]), CLEAR_WRITES[i],
                       event_offset, release_edge, write_edge);
      expect_register("IRQ_STATUS after done was cleared at the event", REG_IRQ_STATUS, 32'h2, 32'h3);
      write_register(REG_IRQ_STATUS, 32'h2);
      expect_irq_status = '0;
      check_irq_until($sformatf("done cleared by a write of %0d at the edge at which error is set", CLEAR_WRITES[i]),
                      write_accept_cycle - 1, 1'b0, rise_edge, 1'b1);
    end
    write_register(REG_IRQ_ENABLE, 32'h2);
    irq_enable = 2'b10;
    check_irq_until("end of the irq level test", write_accept_cycle + 2, 1'b0, 0, 1'b0);
    irq_trace_on = 1'b0;
    irq_trace.delete();
    $display("irq level: %0d lite_clk edges checked", irq_edges_checked);
    check_counters("irq level");
  endtask

  // The frames of the stream0 suite differ only in the symbols of streams 1 to 3, so they must read one
  // STREAM0_CYCLES. Decoder 0 reads its Huffman table in alternate cycles, so the suite is sent twice, first beats
  // in even cycles and then in odd ones, and the values are compared within each pass.
  task automatic run_stream0();
    int list[$];
    int f;
    int first;
    logic [31:0] stream0;
    logic [31:0] expected;
    load_suite("stream0");
    list = suite_frames;
    for (int pass = 0; pass < 2; pass++) begin
      first = -1;
      foreach (list[i]) begin
        f = copy_frame(list[i], $sformatf("%s, pass %0d", frames[list[i]].name, pass + 1));
        while (!s_axis_tready || cycle % 2 != pass) @(posedge clk);
        queue_frame(f);
        wait_frame(f);
        wait_cycles(8);
        read_register(REG_STREAM0_CYCLES, stream0);
        $display("%s: first beat at cycle %0d, STREAM0_CYCLES %0d", frames[f].name, frames[f].first_cycle, stream0);
        if (stream0 == 0) fail($sformatf("%s: STREAM0_CYCLES reads 0", frames[f].name));
        if (first < 0) begin
          first = f;
          expected = stream0;
        end else begin
          if (frames[f].first_cycle % 2 != frames[first].first_cycle % 2)
            fail($sformatf("%s: first beat at cycle %0d, out of step with %s at cycle %0d", frames[f].name,
                           frames[f].first_cycle, frames[first].name, frames[first].first_cycle));
          if (stream0 != expected)
            fail($sformatf("%s: STREAM0_CYCLES %0d, but %s, with the same stream 0, read %0d", frames[f].name,
                           stream0, frames[first].name, expected));
        end
      end
    end
    check_counters("stream 0");
  endtask

  task automatic run_command();
    int f;
    longint write_done;
    load_suite("random");

    // abort while idle does nothing
    write_register(REG_COMMAND, 32'h1);
    wait_cycles(20);
    run_serial(suite_frames[0]);
    expect_register("ERROR_COUNT after an idle abort", REG_ERROR_COUNT, 32'h0);

    // abort during the input, then during the output
    f = copy_frame(suite_frames[1], "aborted during input");
    frames[f].output_length = 0;
    frames[f].error_code = 13;
    queue_frame(f);
    while (!frames[f].started) @(posedge clk);
    wait_cycles(30);
    write_register(REG_COMMAND, 32'h1);
    finish_serial(f);
    run_serial(suite_frames[2]);
    f = copy_frame(suite_frames[3], "aborted during output");
    frames[f].output_length = 0;
    frames[f].error_code = 13;
    write_done = 0;
    queue_frame(f);
    while (frames[f].beats_out < 5) @(posedge clk);
    write_register(REG_COMMAND, 32'h1);
    write_done = cycle;
    finish_serial(f);
    if (frames[f].last_cycle > write_done + 32) fail($sformatf("abort took %0d cycles after its write response", frames[f].last_cycle - write_done));
    run_serial(suite_frames[4]);
    check_counters("aborts");

    // a command, then the register reset alone mid-frame
    write_register(REG_COMMAND, 32'h1);
    write_register(REG_COMMAND, 32'h2);
    clear_counter_model();
    f = suite_frames[5];
    queue_frame(f);
    while (!frames[f].started) @(posedge clk);
    wait_cycles(40);
    lite_reset_pulse(3, 0.2);
    wait_frame(f);
    check_counters("command, then register reset mid-frame");

    // a command, then the core reset alone mid-frame; nothing may act after release
    run_serial(suite_frames[6]);
    write_register(REG_COMMAND, 32'h1);
    write_register(REG_COMMAND, 32'h2);
    clear_counter_model();
    run_serial(suite_frames[7]);
    write_register(REG_COMMAND, 32'h1);
    f = suite_frames[8];
    queue_frame(f);
    while (frames[f].bytes_accepted < 128) @(posedge clk);
    core_reset_pulse(4, suite_frames[9], 0.5);
    wait_frame(suite_frames[9]);
    run_serial(suite_frames[10]);
    check_counters("command, then core reset mid-frame");
  endtask

  task automatic run_gated();
    int f;
    load_suite("random");
    run_serial(suite_frames[0]);
    wait_cycles(2000);
    run_serial(suite_frames[1]);
    wait_cycles(500);
    run_serial(suite_frames[2]);
    check_counters("after idle gaps");

    // shortest allowed reset of both domains, two edges, with every unit idle
    wait_cycles(1000);
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    core_held = 1'b1;
    lite_held = 1'b1;
    reset_register_model();
    release_resets(2, 2);
    run_serial(suite_frames[3]);
    wait_cycles(3000);
    run_serial(suite_frames[4]);
    check_counters("after the shortest reset");
  endtask

  // one process a run
  event test_start;
  event test_end;
  bit test_done = 1'b0;

  initial begin
    forever begin
      @(test_start);
      if (test_name == "workload") begin
        run_workload();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "formats") begin
        run_plain_suite("formats");
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "errors") begin
        run_errors();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "offsets") begin
        run_plain_suite("offsets");
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "residues") begin
        run_plain_suite("residues");
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "backpressure") begin
        run_backpressure();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "reset_core") begin
        run_reset_core();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "reset_lite") begin
        run_reset_lite();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "registers") begin
        run_registers();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "stream0") begin
        run_stream0();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "command") begin
        run_command();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "gated") begin
        run_gated();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "source_pause") begin
        run_source_pause();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "frame_overlap") begin
        run_frame_overlap();
        test_done = 1'b1;
        ->test_end;
      end
    end
  end

  // main sequence
  // +test takes one test or several separated by commas, run in that order
  initial begin
    string tests_text;
    string tests[$];
    int start;
    if (!$value$plusargs("test=%s", tests_text)) tests_text = "workload";
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lite_phase=%d", lite_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pause_cycles=%d", pause_cycles));
    lite_phase = lite_phase & 1;
    drive_delay = period_ns / 20.0;
    edge_window = period_ns / 16.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, clk period %0.3f ns, lite_clk phase %0d, seed %0d", tests_text, period_ns, lite_phase, seed);
    start = 0;
    for (int i = 0; i <= tests_text.len(); i++) begin
      if (i == tests_text.len() || tests_text[i] == ",") begin
        tests.push_back(tests_text.substr(start, i - 1));
        start = i + 1;
      end
    end
    clocks_running = 1'b1;

    // the gated run takes the shortest allowed reset from power-up
    if (tests[0] == "gated") release_resets(2, 2);
    else release_resets(8, 6);

    foreach (tests[i]) begin
      if (!(tests[i] inside {"workload", "formats", "errors", "offsets", "residues", "backpressure", "reset_core",
                             "reset_lite", "registers", "stream0", "command", "gated", "source_pause", "frame_overlap"}))
        fail($sformatf("unknown test %s", tests[i]));
    end
    if (failures == 0) begin
      foreach (tests[i]) begin
        test_name = tests[i];
        test_done = 1'b0;
        ->test_start;
        while (!test_done) @(test_end);
        wait_cycles(1);
      end
    end

    wait_lite_cycles(2);
    if (core_reset_stream_handshakes != 0) fail($sformatf("%0d stream handshakes while the engine was in reset", core_reset_stream_handshakes));
    if (lite_reset_lite_handshakes != 0) fail($sformatf("%0d AXI4-Lite handshakes while the register bank was in reset", lite_reset_lite_handshakes));
    if (write_responses != writes_completed) fail($sformatf("%0d write responses for %0d writes", write_responses, writes_completed));
    if (read_responses != reads_completed) fail($sformatf("%0d read responses for %0d reads", read_responses, reads_completed));
    $display("%0d frames ended, %0d cycles", frames_done, cycle);
    $display("readies and valids checked in %0d clk and %0d lite_clk cycles", stream_cycles_checked, lite_cycles_checked);
`ifdef CLOCK_GATE_PROBE
    read_gate_edges();
    if (gate_cells == 0) $display("gated clocks not checked: no clock gate cell of the RTL's kind in this design");
    else $display("gated clocks: %0d cells, %0d idle and %0d reset cycles checked, spans checked in %0d frames", gate_cells,
                  idle_cycles_checked, reset_cycles_checked, spans_checked);
    if (gate_cells != 0 && gate_cells != GATES) fail($sformatf("%0d clock gate cells found, expected %0d", gate_cells, GATES));
`endif
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
