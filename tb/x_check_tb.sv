module x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.25;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_clk = 1'b0;
  logic lite_rst_n = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic [7:0] scan_out;

  // every input held at a known value
  zstd_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(256'd0),
    .s_axis_tkeep(32'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(12'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(12'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // lite_clk rises with every other rising edge of clk
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    lite_clk = ~lite_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  function automatic bit control_unknown();
    return $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq});
  endfunction

  int unknown_cycles = 0;
  bit checking = 1'b0;

  // outputs are sampled in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking && control_unknown()) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $error("unknown control output at %0.3f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
               $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq);
    end
  end

  // both resets held over four lite_clk edges, then checks from the second edge after release
  initial begin
    repeat (8) @(posedge clk);
    #(PERIOD_NS / 10.0);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (2) @(posedge lite_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    if (unknown_cycles != 0) $fatal(1, "X CHECK FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    $display("X CHECK PASS: %0d cycles after reset with every control output known", CHECK_CYCLES);
    $finish;
  end

endmodule
