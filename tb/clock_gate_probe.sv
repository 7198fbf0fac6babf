package clock_gate_probe_pkg;

  string cell_paths [$];
  int cell_edges [$];

  function automatic int add_cell(input string path);
    cell_paths.push_back(path);
    cell_edges.push_back(0);
    return cell_paths.size() - 1;
  endfunction

endpackage

package gated_clock_check_pkg;

  // gate cells claimed by the checks
  string cell_paths [$];
  bit cell_found [$];

  // macro clock pins seen in the memory models
  string macro_pins [$];

  // one entry for each check
  string kinds [$];
  string pin_paths [$];
  longint edges [$];
  longint closed [$];
  longint clocked [$];
  longint unclocked [$];
  longint missing [$];
  longint extra [$];

  function automatic string scope_above(input string path, input int levels);
    int cut;
    cut = path.len();
    while (levels > 0 && cut > 0) begin
      cut--;
      if (path[cut] == ".") levels--;
    end
    return path.substr(0, cut - 1);
  endfunction

  function automatic int add_check(input string kind, input string pin, input string cell_path);
    kinds.push_back(kind);
    pin_paths.push_back(pin);
    edges.push_back(0);
    closed.push_back(0);
    clocked.push_back(0);
    unclocked.push_back(0);
    missing.push_back(0);
    extra.push_back(0);
    cell_paths.push_back(cell_path);
    cell_found.push_back(1'b0);
    return kinds.size() - 1;
  endfunction

  function automatic bit claim_cell(input string path);
    foreach (cell_paths[i]) begin
      if (cell_paths[i] == path) begin
        cell_found[i] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module clock_gate_probe (
  input wire GCLK
);

  int cell_index = -1;

  // The checks below claim their cells at time zero, so the unit list is filled a delta later and gets
  // only the cells that no check claimed.
  initial begin
    #0;
    if (!gated_clock_check_pkg::claim_cell(gated_clock_check_pkg::scope_above($sformatf("%m"), 1)))
      cell_index = clock_gate_probe_pkg::add_cell($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (cell_index >= 0) clock_gate_probe_pkg::cell_edges[cell_index]++;
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_probe u_clock_gate_probe (.GCLK(GCLK));

// gated clock check
// The condition is sampled at the clk edge, ahead of the edge's own updates, and the cycle is closed a
// little later, when every edge of the gated clock at that time has been recorded.
module gated_clock_check #(
  parameter string KIND = "memory",
  parameter string PIN = "",
  parameter string CELL = "",
  parameter string LOAD = "",
  parameter int LEVELS = 1,
  parameter int INDEX = -1
) (
  input wire clk,
  input wire scan_en,
  input wire gated_clk,
  input wire load,
  input wire in_reset
);

  localparam realtime SETTLE = 0.05;
  localparam int REPORT_LIMIT = 5;

  int check = -1;
  string pin_path;
  string load_name;
  int reports = 0;
  longint cycle = 0;
  realtime clk_time = -1.0;
  realtime edge_times [$];
  logic expected;
  logic reset_sampled;
  logic scan_sampled;
  int edges_at_clk;

  // names of a bank entry are formats of its index
  function automatic string indexed(input string format);
    return (INDEX < 0) ? format : $sformatf(format, INDEX);
  endfunction

  initial begin
    string scope;
    scope = gated_clock_check_pkg::scope_above($sformatf("%m"), LEVELS);
    pin_path = {scope, ".", indexed(PIN)};
    load_name = indexed(LOAD);
    check = gated_clock_check_pkg::add_check(KIND, pin_path, {scope, ".", indexed(CELL)});
  end

  function automatic void report(input string kind, input realtime at, input string why);
    if (reports < REPORT_LIMIT)
      $error("%s gated clock edge: %s at %0.3f ns, clk cycle %0d, %s", kind, pin_path, at, cycle, why);
    else if (reports == REPORT_LIMIT)
      $error("%s gated clock edge: %s, further reports of this pin left out", kind, pin_path);
    reports++;
  endfunction

  always @(posedge gated_clk) begin
    edge_times.push_back($realtime);
    if (check >= 0) gated_clock_check_pkg::edges[check]++;
  end

  always @(posedge clk) begin
    expected = load;
    reset_sampled = in_reset;
    scan_sampled = scan_en;
    cycle++;
    clk_time = $realtime;
    #(SETTLE);

    // edges since the last close
    edges_at_clk = 0;
    foreach (edge_times[i]) begin
      if (edge_times[i] == clk_time) begin
        edges_at_clk++;
      end else begin
        gated_clock_check_pkg::extra[check]++;
        report("extra", edge_times[i], "away from every clk edge");
      end
    end
    edge_times.delete();

    // functional cycles with a known condition
    if (scan_sampled === 1'b0 && !$isunknown(expected)) begin
      gated_clock_check_pkg::closed[check]++;
      if (expected && reset_sampled === 1'b0) gated_clock_check_pkg::clocked[check]++;
      if (!expected) gated_clock_check_pkg::unclocked[check]++;
      if (expected && edges_at_clk == 0) begin
        gated_clock_check_pkg::missing[check]++;
        report("missing", clk_time, {load_name, " was high before the clk edge"});
      end else if (!expected && edges_at_clk != 0) begin
        gated_clock_check_pkg::extra[check]++;
        report("extra", clk_time, {load_name, " was low before the clk edge"});
      end else if (edges_at_clk > 1) begin
        gated_clock_check_pkg::extra[check]++;
        report("extra", clk_time, $sformatf("%0d edges at one clk edge", edges_at_clk));
      end
    end
  end

endmodule

// memory clock pins
bind sram_256x64 gated_clock_check #(.PIN("u_macro.clk"), .CELL("u_clock_gate.u_icg"), .LOAD("u_macro.ce_in"))
  u_clock_check (.clk(clk), .scan_en(scan_en), .gated_clk(u_macro.clk), .load(u_macro.ce_in),
  .in_reset(1'b0));

bind sram_256x128 gated_clock_check #(.PIN("u_macro.clk"), .CELL("u_clock_gate.u_icg"), .LOAD("u_macro.ce_in"))
  u_clock_check (.clk(clk), .scan_en(scan_en), .gated_clk(u_macro.clk), .load(u_macro.ce_in),
  .in_reset(1'b0));

bind sram_256x32 gated_clock_check #(.PIN("u_macro.clk"), .CELL("u_clock_gate.u_icg"), .LOAD("u_macro.ce_in"))
  u_clock_check (.clk(clk), .scan_en(scan_en), .gated_clk(u_macro.clk), .load(u_macro.ce_in),
  .in_reset(1'b0));

bind sram_128x64_1r1w gated_clock_check #(.PIN("u_macro.rclk"), .CELL("u_clock_gate_read.u_icg"),
  .LOAD("u_macro.ren_in")) u_read_clock_check (.clk(clk), .scan_en(scan_en), .gated_clk(u_macro.rclk),
  .load(u_macro.ren_in), .in_reset(1'b0));

bind sram_128x64_1r1w gated_clock_check #(.PIN("u_macro.wclk"), .CELL("u_clock_gate_write.u_icg"),
  .LOAD("u_macro.wen_in")) u_write_clock_check (.clk(clk), .scan_en(scan_en), .gated_clk(u_macro.wclk),
  .load(u_macro.wen_in), .in_reset(1'b0));

// Every clock pin of the memory models is listed, so that a macro without a check is found.
module memory_pin_probe #(
  parameter string PINS [2] = '{"clk", ""}
) ();

  initial begin
    foreach (PINS[i]) begin
      if (PINS[i] != "")
        gated_clock_check_pkg::macro_pins.push_back({gated_clock_check_pkg::scope_above($sformatf("%m"), 1), ".",
                                                     PINS[i]});
    end
  end

endmodule

bind fakeram_256x64 memory_pin_probe u_pin_probe ();
bind fakeram_256x128 memory_pin_probe u_pin_probe ();
bind fakeram7_256x32 memory_pin_probe u_pin_probe ();
bind fakeregfile_128x64 memory_pin_probe #(.PINS('{"rclk", "wclk"})) u_pin_probe ();

// register bank gates
// The gated clock nets are reached by name in the unit that the probe is bound into.
module sequence_queue_gate_probe #(
  parameter int DEPTH = 16
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire push_valid,
  input wire push_ready,
  input wire [3:0] write_pointer
);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry_check
    gated_clock_check #(
      .KIND("bank"),
      .PIN("g_entry[%0d].entry_clk"),
      .CELL("g_entry[%0d].u_clock_gate_entry.u_icg"),
      .LOAD("a push into entry %0d or reset"),
      .LEVELS(3),
      .INDEX(k)
    ) u_check (
      .clk       (clk),
      .scan_en   (scan_en),
      .gated_clk (g_entry[k].entry_clk),
      .load      ((push_valid && push_ready && write_pointer == k) || !rst_n),
      .in_reset  (!rst_n)
    );
  end

endmodule

bind sequence_queue sequence_queue_gate_probe #(.DEPTH(DEPTH)) u_gate_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .push_valid    (push_valid),
  .push_ready    (push_ready),
  .write_pointer (write_pointer)
);

module sequence_executor_gate_probe #(
  parameter int LITERAL_SLOTS = 4,
  parameter int PAIR_SLOTS = 3
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire literal_push,
  input wire [2:0] literal_tail,
  input wire pair_inflight,
  input wire [1:0] pair_tail
);

  for (genvar i = 0; i < LITERAL_SLOTS; i++) begin : g_literal_check
    gated_clock_check #(
      .KIND("bank"),
      .PIN("g_literal_slot[%0d].slot_clk"),
      .CELL("g_literal_slot[%0d].u_clock_gate_literal_slot.u_icg"),
      .LOAD("a push into literal slot %0d or reset"),
      .LEVELS(3),
      .INDEX(i)
    ) u_check (
      .clk       (clk),
      .scan_en   (scan_en),
      .gated_clk (g_literal_slot[i].slot_clk),
      .load      ((literal_push && literal_tail == i) || !rst_n),
      .in_reset  (!rst_n)
    );
  end

  for (genvar i = 0; i < PAIR_SLOTS; i++) begin : g_pair_check
    gated_clock_check #(
      .KIND("bank"),
      .PIN("g_pair_slot[%0d].slot_clk"),
      .CELL("g_pair_slot[%0d].u_clock_gate_pair_slot.u_icg"),
      .LOAD("a window read into pair slot %0d or reset"),
      .LEVELS(3),
      .INDEX(i)
    ) u_check (
      .clk       (clk),
      .scan_en   (scan_en),
      .gated_clk (g_pair_slot[i].slot_clk),
      .load      ((pair_inflight && pair_tail == i) || !rst_n),
      .in_reset  (!rst_n)
    );
  end

endmodule

bind sequence_executor sequence_executor_gate_probe #(.LITERAL_SLOTS(LITERAL_SLOTS), .PAIR_SLOTS(PAIR_SLOTS))
  u_gate_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .literal_push  (literal_push),
  .literal_tail  (literal_tail),
  .pair_inflight (pair_inflight),
  .pair_tail     (pair_tail)
);

// summary
module gated_clock_report ();

  localparam int MEMORY_PINS = 11;
  localparam int BANK_GATES = 23;

  final begin
    string tests;
    bit workload;
    int memory_checks;
    int bank_checks;
    longint edges;
    longint closed;
    bit checked;
    memory_checks = 0;
    bank_checks = 0;
    edges = 0;
    closed = 0;
    foreach (gated_clock_check_pkg::kinds[c]) begin
      if (gated_clock_check_pkg::kinds[c] == "memory") memory_checks++;
      else bank_checks++;
      edges += gated_clock_check_pkg::edges[c];
      closed += gated_clock_check_pkg::closed[c];
    end
    $display("new clock gates: %0d checked, %0d edges, %0d cycles closed", memory_checks + bank_checks, edges, closed);

    if (gated_clock_check_pkg::macro_pins.size() != MEMORY_PINS || memory_checks != MEMORY_PINS)
      $error("gated clock check: %0d memory clock pins and %0d memory checks found, expected %0d",
             gated_clock_check_pkg::macro_pins.size(), memory_checks, MEMORY_PINS);
    if (bank_checks != BANK_GATES)
      $error("gated clock check: %0d register bank gates found, expected %0d", bank_checks, BANK_GATES);

    foreach (gated_clock_check_pkg::macro_pins[p]) begin
      checked = 1'b0;
      foreach (gated_clock_check_pkg::pin_paths[c])
        if (gated_clock_check_pkg::pin_paths[c] == gated_clock_check_pkg::macro_pins[p]) checked = 1'b1;
      if (!checked) $error("gated clock check: memory clock pin %s has no check", gated_clock_check_pkg::macro_pins[p]);
    end

    // both kinds of cycle are required of the workload run only
    workload = 1'b0;
    if ($value$plusargs("test=%s", tests)) begin
      for (int i = 0; i + 8 <= tests.len(); i++) if (tests.substr(i, i + 7) == "workload") workload = 1'b1;
    end

    foreach (gated_clock_check_pkg::kinds[c]) begin
      if (!gated_clock_check_pkg::cell_found[c])
        $error("gated clock check: no gate cell %s for %s", gated_clock_check_pkg::cell_paths[c],
               gated_clock_check_pkg::pin_paths[c]);
      if (workload && (gated_clock_check_pkg::clocked[c] == 0 || gated_clock_check_pkg::unclocked[c] == 0))
        $error("gated clock check: %s saw %0d clocked cycles out of reset and %0d unclocked cycles, both are needed",
               gated_clock_check_pkg::pin_paths[c], gated_clock_check_pkg::clocked[c],
               gated_clock_check_pkg::unclocked[c]);
      if (gated_clock_check_pkg::missing[c] != 0 || gated_clock_check_pkg::extra[c] != 0)
        $error("gated clock check: %s had %0d missing and %0d extra edges", gated_clock_check_pkg::pin_paths[c],
               gated_clock_check_pkg::missing[c], gated_clock_check_pkg::extra[c]);
    end
  end

endmodule

bind zstd_decoder gated_clock_report u_gated_clock_report ();
