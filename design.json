{
  "top": "zstd_decoder",
  "files": [
    "rtl/zstd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fse_table_builder.sv",
    "rtl/header_parser.sv",
    "rtl/huffman_table_builder.sv",
    "rtl/huffman_table_port.sv",
    "rtl/input_buffer_port.sv",
    "rtl/input_stream.sv",
    "rtl/literal_buffer_port.sv",
    "rtl/literal_decoder.sv",
    "rtl/output_stream.sv",
    "rtl/register_bank.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sequence_decoder.sv",
    "rtl/sequence_executor.sv",
    "rtl/sequence_queue.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/zstd_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lite_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zstd_decoder_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_256x32.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/zstd_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lite_phase=0",
      "+test=formats +lite_phase=1",
      "+test=errors +lite_phase=0",
      "+test=offsets,residues +lite_phase=1",
      "+test=backpressure +seed=1 +lite_phase=1",
      "+test=backpressure +seed=2 +lite_phase=0",
      "+test=reset_core +lite_phase=1",
      "+test=reset_lite +lite_phase=0",
      "+test=registers,stream0 +lite_phase=1",
      "+test=command +lite_phase=0",
      "+test=gated +lite_phase=1",
      "+test=source_pause,frame_overlap +lite_phase=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zstd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
