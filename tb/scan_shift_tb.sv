module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode with both resets released, every functional input held low
  zstd_decoder dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .lite_clk(1'b0),
    .lite_rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata(256'd0),
    .s_axis_tkeep(32'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr(12'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr(12'd0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .irq(),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int memory_edges = 0;
  int memory_enabled = 0;

  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int pattern_bits = 64;
  bit pattern [CHAINS][];
  int errors [CHAINS];

  // pseudo-random pattern, a different 32-bit LFSR seed for each chain
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = new[pattern_bits];
      for (int index = 0; index < pattern_bits; index++) begin
        pattern[chain][index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // After n rising edges the last stage of a chain of length L holds the bit that was applied before edge
  // n - L + 1. One edge earlier it still holds the unknown start value of the first stage.
  task automatic check_outputs(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index = edges - chain_length[chain];
      logic expected;
      if (index == -1 && !$isunknown(scan_out[chain])) begin
        if (errors[chain] == 0) begin
          $display("scan_shift: chain %0d gives a known value after %0d edges, so it is shorter than %0d stages",
                   chain, edges, chain_length[chain]);
        end
        errors[chain]++;
      end
      if (index < 0 || index >= pattern_bits) continue;
      expected = pattern[chain][index] ^ chain_inverted[chain];
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) begin
          $display("scan_shift: chain %0d bit %0d after %0d edges is %b, expected %b", chain, index, edges,
                   scan_out[chain], expected);
        end
        errors[chain]++;
      end
    end
  endtask

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted)) begin
        $fatal(1, "scan_shift: no length or polarity given for chain %0d", chain);
      end
      chain_inverted[chain] = inverted[0];
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    make_patterns();

    // Inputs change on the falling edge and outputs are read there, half a period away from every
    // capturing edge.
    for (int edges = 0; edges < longest + pattern_bits; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edges < pattern_bits ? pattern[chain][edges] : 1'b0;
      end
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      check_outputs(edges + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d stages, %s, %0d errors", chain, chain_length[chain],
               chain_inverted[chain] ? "inverting" : "not inverting", errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    // the memories are clocked in shift, and their wrappers hold every enable low
    $display("scan_shift: %0d memory clock edges in shift, %0d of them with an enable not low", memory_edges,
             memory_enabled);
    if (memory_edges == 0 || memory_enabled != 0) begin
      $error("SCAN SHIFT FAIL: a memory enabled in shift, or no memory clocked");
    end else if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d pattern bits at %0.1f ns", CHAINS, pattern_bits, PERIOD_NS);
    end
    $finish;
  end

endmodule

module memory_shift_guard (
  input logic clock,
  input logic enable
);

  always @(posedge clock) begin
    scan_shift_tb.memory_edges++;
    if (enable !== 1'b0) begin
      scan_shift_tb.memory_enabled++;
      $display("scan_shift: %m sees enable %b at a shift edge", enable);
    end
  end

endmodule

bind fakeram_256x64 memory_shift_guard u_shift_guard (.clock(clk), .enable(ce_in));
bind fakeram_256x128 memory_shift_guard u_shift_guard (.clock(clk), .enable(ce_in));
bind fakeram7_256x32 memory_shift_guard u_shift_guard (.clock(clk), .enable(ce_in));
bind fakeregfile_128x64 memory_shift_guard u_read_guard (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 memory_shift_guard u_write_guard (.clock(wclk), .enable(wen_in));
