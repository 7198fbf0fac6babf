include = "signoff/zstd_decoder.limits.toml"
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

[vars]
build = "build"

[files]
synth = "$build/synth/zstd_decoder.v"
def = "$build/pnr/eco.def"
gds = "$build/pnr/eco.gds"

# Release 1.6 is a new layout with the ports, pins, pin order and outline of release 1.5, whose layout the
# same run rebuilds (make release-1.5-layout).
[frozen]
start = "$build/release_1_5/pnr/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 changes the FSE table builders and the header parser's order of the literals header checks, and with them cells, placement, clock trees and routing, and keeps the block's boundary for the chip"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[platform]
lef = ["$build/tech/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# scan ports carry no functional data; in func they get half a clk period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of scan chain 0 between its lite_clk and clk stages; it holds the shifted bit for half a scan_clk period"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words; the interface ignores address bits 1 and 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload,lite_phase=0"
# The two lists below are copies of build/pnr/floorplan_feed_points.toml, which flow/pdn.tcl writes at the
# floorplan stage (both ends of every M7 strap). scripts/check_floorplan.tcl fails when they differ.
sources.VDD = [["M7", 260.176, 0.100], ["M7", 260.176, 133.900], ["M7", 250.192, 0.100], ["M7", 250.192, 133.900], ["M7", 240.208, 0.100], ["M7", 240.208, 133.900], ["M7", 230.224, 0.100], ["M7", 230.224, 133.900], ["M7", 220.240, 0.100], ["M7", 220.240, 133.900], ["M7", 210.256, 0.100], ["M7", 210.256, 133.900], ["M7", 200.272, 0.100], ["M7", 200.272, 133.900], ["M7", 190.288, 0.100], ["M7", 190.288, 133.900], ["M7", 180.304, 0.100], ["M7", 180.304, 133.900], ["M7", 170.320, 0.100], ["M7", 170.320, 133.900], ["M7", 160.336, 0.100], ["M7", 160.336, 133.900], ["M7", 150.352, 0.100], ["M7", 150.352, 133.900], ["M7", 140.368, 0.100], ["M7", 140.368, 133.900], ["M7", 130.384, 0.100], ["M7", 130.384, 133.900], ["M7", 120.400, 0.100], ["M7", 120.400, 133.900], ["M7", 110.416, 0.100], ["M7", 110.416, 133.900], ["M7", 100.432, 0.100], ["M7", 100.432, 133.900], ["M7", 90.448, 0.100], ["M7", 90.448, 133.900], ["M7", 80.464, 0.100], ["M7", 80.464, 133.900], ["M7", 70.480, 0.100], ["M7", 70.480, 133.900], ["M7", 60.496, 0.100], ["M7", 60.496, 133.900], ["M7", 50.512, 0.100], ["M7", 50.512, 133.900], ["M7", 40.528, 0.100], ["M7", 40.528, 133.900], ["M7", 30.544, 0.100], ["M7", 30.544, 133.900], ["M7", 20.560, 0.100], ["M7", 20.560, 133.900], ["M7", 10.576, 0.100], ["M7", 10.576, 133.900], ["M7", 259.472, 0.100], ["M7", 259.472, 133.900], ["M7", 249.488, 0.100], ["M7", 249.488, 133.900], ["M7", 239.504, 0.100], ["M7", 239.504, 133.900], ["M7", 229.520, 0.100], ["M7", 229.520, 133.900], ["M7", 219.536, 0.100], ["M7", 219.536, 133.900], ["M7", 209.552, 0.100], ["M7", 209.552, 133.900], ["M7", 199.568, 0.100], ["M7", 199.568, 133.900], ["M7", 189.584, 0.100], ["M7", 189.584, 133.900], ["M7", 179.600, 0.100], ["M7", 179.600, 133.900], ["M7", 169.616, 0.100], ["M7", 169.616, 133.900], ["M7", 159.632, 0.100], ["M7", 159.632, 133.900], ["M7", 149.648, 0.100], ["M7", 149.648, 133.900], ["M7", 139.664, 0.100], ["M7", 139.664, 133.900], ["M7", 129.680, 0.100], ["M7", 129.680, 133.900], ["M7", 119.696, 0.100], ["M7", 119.696, 133.900], ["M7", 109.712, 0.100], ["M7", 109.712, 133.900], ["M7", 99.728, 0.100], ["M7", 99.728, 133.900], ["M7", 89.744, 0.100], ["M7", 89.744, 133.900], ["M7", 79.760, 0.100], ["M7", 79.760, 133.900], ["M7", 69.776, 0.100], ["M7", 69.776, 133.900], ["M7", 59.792, 0.100], ["M7", 59.792, 133.900], ["M7", 49.808, 0.100], ["M7", 49.808, 133.900], ["M7", 39.824, 0.100], ["M7", 39.824, 133.900], ["M7", 29.840, 0.100], ["M7", 29.840, 133.900], ["M7", 19.856, 0.100], ["M7", 19.856, 133.900], ["M7", 9.872, 0.100], ["M7", 9.872, 133.900], ["M7", 258.768, 0.100], ["M7", 258.768, 133.900], ["M7", 248.784, 0.100], ["M7", 248.784, 133.900], ["M7", 238.800, 0.100], ["M7", 238.800, 133.900], ["M7", 228.816, 0.100], ["M7", 228.816, 133.900], ["M7", 218.832, 0.100], ["M7", 218.832, 133.900], ["M7", 208.848, 0.100], ["M7", 208.848, 133.900], ["M7", 198.864, 0.100], ["M7", 198.864, 133.900], ["M7", 188.880, 0.100], ["M7", 188.880, 133.900], ["M7", 178.896, 0.100], ["M7", 178.896, 133.900], ["M7", 168.912, 0.100], ["M7", 168.912, 133.900], ["M7", 158.928, 0.100], ["M7", 158.928, 133.900], ["M7", 148.944, 0.100], ["M7", 148.944, 133.900], ["M7", 138.960, 0.100], ["M7", 138.960, 133.900], ["M7", 128.976, 0.100], ["M7", 128.976, 133.900], ["M7", 118.992, 0.100], ["M7", 118.992, 133.900], ["M7", 109.008, 0.100], ["M7", 109.008, 133.900], ["M7", 99.024, 0.100], ["M7", 99.024, 133.900], ["M7", 89.040, 0.100], ["M7", 89.040, 133.900], ["M7", 79.056, 0.100], ["M7", 79.056, 133.900], ["M7", 69.072, 0.100], ["M7", 69.072, 133.900], ["M7", 59.088, 0.100], ["M7", 59.088, 133.900], ["M7", 49.104, 0.100], ["M7", 49.104, 133.900], ["M7", 39.120, 0.100], ["M7", 39.120, 133.900], ["M7", 29.136, 0.100], ["M7", 29.136, 133.900], ["M7", 19.152, 0.100], ["M7", 19.152, 133.900], ["M7", 9.168, 0.100], ["M7", 9.168, 133.900]]
sources.VSS = [["M7", 265.168, 0.100], ["M7", 265.168, 133.900], ["M7", 255.184, 0.100], ["M7", 255.184, 133.900], ["M7", 245.200, 0.100], ["M7", 245.200, 133.900], ["M7", 235.216, 0.100], ["M7", 235.216, 133.900], ["M7", 225.232, 0.100], ["M7", 225.232, 133.900], ["M7", 215.248, 0.100], ["M7", 215.248, 133.900], ["M7", 205.264, 0.100], ["M7", 205.264, 133.900], ["M7", 195.280, 0.100], ["M7", 195.280, 133.900], ["M7", 185.296, 0.100], ["M7", 185.296, 133.900], ["M7", 175.312, 0.100], ["M7", 175.312, 133.900], ["M7", 165.328, 0.100], ["M7", 165.328, 133.900], ["M7", 155.344, 0.100], ["M7", 155.344, 133.900], ["M7", 145.360, 0.100], ["M7", 145.360, 133.900], ["M7", 135.376, 0.100], ["M7", 135.376, 133.900], ["M7", 125.392, 0.100], ["M7", 125.392, 133.900], ["M7", 115.408, 0.100], ["M7", 115.408, 133.900], ["M7", 105.424, 0.100], ["M7", 105.424, 133.900], ["M7", 95.440, 0.100], ["M7", 95.440, 133.900], ["M7", 85.456, 0.100], ["M7", 85.456, 133.900], ["M7", 75.472, 0.100], ["M7", 75.472, 133.900], ["M7", 65.488, 0.100], ["M7", 65.488, 133.900], ["M7", 55.504, 0.100], ["M7", 55.504, 133.900], ["M7", 45.520, 0.100], ["M7", 45.520, 133.900], ["M7", 35.536, 0.100], ["M7", 35.536, 133.900], ["M7", 25.552, 0.100], ["M7", 25.552, 133.900], ["M7", 15.568, 0.100], ["M7", 15.568, 133.900], ["M7", 5.584, 0.100], ["M7", 5.584, 133.900], ["M7", 264.464, 0.100], ["M7", 264.464, 133.900], ["M7", 254.480, 0.100], ["M7", 254.480, 133.900], ["M7", 244.496, 0.100], ["M7", 244.496, 133.900], ["M7", 234.512, 0.100], ["M7", 234.512, 133.900], ["M7", 224.528, 0.100], ["M7", 224.528, 133.900], ["M7", 214.544, 0.100], ["M7", 214.544, 133.900], ["M7", 204.560, 0.100], ["M7", 204.560, 133.900], ["M7", 194.576, 0.100], ["M7", 194.576, 133.900], ["M7", 184.592, 0.100], ["M7", 184.592, 133.900], ["M7", 174.608, 0.100], ["M7", 174.608, 133.900], ["M7", 164.624, 0.100], ["M7", 164.624, 133.900], ["M7", 154.640, 0.100], ["M7", 154.640, 133.900], ["M7", 144.656, 0.100], ["M7", 144.656, 133.900], ["M7", 134.672, 0.100], ["M7", 134.672, 133.900], ["M7", 124.688, 0.100], ["M7", 124.688, 133.900], ["M7", 114.704, 0.100], ["M7", 114.704, 133.900], ["M7", 104.720, 0.100], ["M7", 104.720, 133.900], ["M7", 94.736, 0.100], ["M7", 94.736, 133.900], ["M7", 84.752, 0.100], ["M7", 84.752, 133.900], ["M7", 74.768, 0.100], ["M7", 74.768, 133.900], ["M7", 64.784, 0.100], ["M7", 64.784, 133.900], ["M7", 54.800, 0.100], ["M7", 54.800, 133.900], ["M7", 44.816, 0.100], ["M7", 44.816, 133.900], ["M7", 34.832, 0.100], ["M7", 34.832, 133.900], ["M7", 24.848, 0.100], ["M7", 24.848, 133.900], ["M7", 14.864, 0.100], ["M7", 14.864, 133.900], ["M7", 4.880, 0.100], ["M7", 4.880, 133.900], ["M7", 263.760, 0.100], ["M7", 263.760, 133.900], ["M7", 253.776, 0.100], ["M7", 253.776, 133.900], ["M7", 243.792, 0.100], ["M7", 243.792, 133.900], ["M7", 233.808, 0.100], ["M7", 233.808, 133.900], ["M7", 223.824, 0.100], ["M7", 223.824, 133.900], ["M7", 213.840, 0.100], ["M7", 213.840, 133.900], ["M7", 203.856, 0.100], ["M7", 203.856, 133.900], ["M7", 193.872, 0.100], ["M7", 193.872, 133.900], ["M7", 183.888, 0.100], ["M7", 183.888, 133.900], ["M7", 173.904, 0.100], ["M7", 173.904, 133.900], ["M7", 163.920, 0.100], ["M7", 163.920, 133.900], ["M7", 153.936, 0.100], ["M7", 153.936, 133.900], ["M7", 143.952, 0.100], ["M7", 143.952, 133.900], ["M7", 133.968, 0.100], ["M7", 133.968, 133.900], ["M7", 123.984, 0.100], ["M7", 123.984, 133.900], ["M7", 114.000, 0.100], ["M7", 114.000, 133.900], ["M7", 104.016, 0.100], ["M7", 104.016, 133.900], ["M7", 94.032, 0.100], ["M7", 94.032, 133.900], ["M7", 84.048, 0.100], ["M7", 84.048, 133.900], ["M7", 74.064, 0.100], ["M7", 74.064, 133.900], ["M7", 64.080, 0.100], ["M7", 64.080, 133.900], ["M7", 54.096, 0.100], ["M7", 54.096, 133.900], ["M7", 44.112, 0.100], ["M7", 44.112, 133.900], ["M7", 34.128, 0.100], ["M7", 34.128, 133.900], ["M7", 24.144, 0.100], ["M7", 24.144, 133.900], ["M7", 14.160, 0.100], ["M7", 14.160, 133.900], ["M7", 4.176, 0.100], ["M7", 4.176, 133.900]]

# the pin table of the Integration chapter, generated from the routed layout by make pin-table
[[rebuilt]]
committed = "doc/pin_table.rst"
built = "$build/pin_table.rst"

# faults of the project's own checks
[[fault]]
name = "floorplan_corridor_strap"
build = "python3 tests/faults/corridor_strap.py build/pnr/eco.def"
command = "TECH_DIR=build/tech DEF=build/pnr/eco.def FEED_POINTS=build/pnr/floorplan_feed_points.toml SPARE_CELLS=build/pnr/floorplan_spare_cells.tsv SIGNOFF_CONFIG=signoff/zstd_decoder.toml openroad -no_init -exit scripts/check_floorplan.tcl"
says = "VDD has a shape on M5 in the corridor"
needs = ["build/pnr/eco.def"]

[[fault]]
name = "floorplan_feed_points_moved"
build = "python3 tests/faults/move_feed_points.py build/pnr/floorplan_feed_points.toml"
command = "TECH_DIR=build/tech DEF=build/pnr/eco.def FEED_POINTS=build/pnr/floorplan_feed_points.toml SPARE_CELLS=build/pnr/floorplan_spare_cells.tsv SIGNOFF_CONFIG=signoff/zstd_decoder.toml openroad -no_init -exit scripts/check_floorplan.tcl"
says = "the VDD sources in signoff/zstd_decoder.toml differ from the feed points"
needs = ["build/pnr/eco.def"]

[[fault]]
name = "floorplan_scan_crossing_without_lockup"
build = "python3 tests/faults/bypass_lockup.py build/pnr/eco.def"
command = "TECH_DIR=build/tech DEF=build/pnr/eco.def FEED_POINTS=build/pnr/floorplan_feed_points.toml SPARE_CELLS=build/pnr/floorplan_spare_cells.tsv SIGNOFF_CONFIG=signoff/zstd_decoder.toml openroad -no_init -exit scripts/check_floorplan.tcl"
says = "without the lockup latch"
needs = ["build/pnr/eco.def"]

[[fault]]
name = "floorplan_pin_order"
build = "python3 tests/faults/swap_pins.py build/pnr/eco.def"
command = "TECH_DIR=build/tech DEF=build/pnr/eco.def FEED_POINTS=build/pnr/floorplan_feed_points.toml SPARE_CELLS=build/pnr/floorplan_spare_cells.tsv SIGNOFF_CONFIG=signoff/zstd_decoder.toml openroad -no_init -exit scripts/check_floorplan.tcl"
says = "pin s_axis_tdata[3] is at 5.388 um along the west edge, not at 5.052 um"
needs = ["build/pnr/eco.def"]

[[fault]]
name = "floorplan_spare_cell_moved"
build = "python3 tests/faults/move_spare_cell.py build/pnr/eco.def"
command = "TECH_DIR=build/tech DEF=build/pnr/eco.def FEED_POINTS=build/pnr/floorplan_feed_points.toml SPARE_CELLS=build/pnr/floorplan_spare_cells.tsv SIGNOFF_CONFIG=signoff/zstd_decoder.toml openroad -no_init -exit scripts/check_floorplan.tcl"
says = "spare cell spare_00_00 is INVx1_ASAP7_75t_R at"
needs = ["build/pnr/eco.def"]

[[fault]]
name = "slvt_share_over_limit"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/pnr/final.v"
command = "tclsh scripts/slvt_share.tcl build/pnr/final.v"
says = "slvt share: over the limit"
needs = ["build/pnr/final.v"]

[[fault]]
name = "gds_m8_strap"
build = "$PYTHON_EXE tests/faults/upper_metal_shape.py build/pnr/eco.gds"
command = "$PYTHON_EXE scripts/check_gds_layers.py build/pnr/eco.gds"
says = "shapes on layers above M7"
needs = ["build/pnr/eco.gds"]

[[fault]]
name = "clock_skew_scan_clock_port"
patch = "tests/faults/scan_clock_port.patch"
command = "TECH_DIR=build/tech INPUT=build/pnr/eco SPEF=build/pnr/final.spef tests/faults/layout.sh scripts/clock_skew.tcl"
says = "clock scan_clk reaches no register or macro"
needs = ["build/pnr/eco.odb", "build/pnr/final.spef"]

[[fault]]
name = "crossing_slack_allowance_raised"
patch = "tests/faults/crossing_allowance.patch"
command = "TECH_DIR=build/tech CORNER=fast INPUT=build/pnr/eco SPEF=build/pnr/final.spef SDC=constraints/func.sdc tests/faults/layout.sh scripts/crossing_slack.tcl"
says = "is below the allowance of 400 ps"
needs = ["build/pnr/eco.odb", "build/pnr/final.spef"]

[[fault]]
name = "power_grid_no_vdd_straps"
build = "INPUT=build/pnr/eco tests/faults/layout.sh tests/faults/no_vdd_straps.tcl"
command = "TECH_DIR=build/tech INPUT=build/pnr/eco SPEF=build/pnr/final.spef tests/faults/layout.sh scripts/power_grid.tcl"
says = "VDD has no M7 strap"
needs = ["build/pnr/eco.odb", "build/pnr/final.spef"]

[[fault]]
name = "scan_shift_cut_chain"
build = "python3 tests/faults/cut_scan_chain.py build/pnr/final.v"
command = "SCAN_SHIFT_DIR=build/scan_shift scripts/scan_shift.sh build/pnr/final.v build/pnr/cts_func_chains.tsv"
says = "SCAN SHIFT FAIL"
needs = ["build/pnr/final.v"]

[[fault]]
name = "scan_shift_memory_enabled"
build = "python3 tests/faults/memory_enable_in_shift.py build/pnr/final.v"
command = "SCAN_SHIFT_DIR=build/scan_shift scripts/scan_shift.sh build/pnr/final.v build/pnr/cts_func_chains.tsv"
says = "a memory enabled in shift"
needs = ["build/pnr/final.v"]

[[fault]]
name = "irq_register_from_gate"
build = "python3 tests/faults/irq_from_gate.py build/pnr/final.v"
command = "python3 scripts/check_irq_register.py --clock lite_clk --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef build/pnr/final.v"
says = "is neither a flip-flop nor a buffer or inverter"
needs = ["build/pnr/final.v"]

[[fault]]
name = "clock_gating_memory_edge_dropped"
patch = "tests/faults/memory_gate_drops_edge.patch"
command = "scripts/bench_assertions.sh"
says = "missing gated clock edge"

[[fault]]
name = "clock_gating_bank_edge_added"
patch = "tests/faults/bank_gate_extra_edge.patch"
command = "scripts/bench_assertions.sh"
says = "extra gated clock edge"

[[fault]]
name = "x_check_read_pending_reset"
patch = "tests/faults/read_pending_reset.patch"
command = "scripts/x_check.sh"
says = "X CHECK FAIL"

# make checks the digests of every stage back to synthesis, so these two need each stage's database in the
# copy, or the layout is run again
[[fault]]
name = "abstract_corridor_obstruction"
build = "make build/views/zstd_decoder.lef && python3 tests/faults/corridor_obstruction.py build/views/zstd_decoder.lef"
command = "make check-lef"
says = "over the area left to the chip"
needs = ["build/synth/zstd_decoder.v", "build/pnr/floorplan.odb", "build/pnr/global_place.odb", "build/pnr/place.odb",
         "build/pnr/cts.odb", "build/pnr/global_route.odb", "build/pnr/route.odb", "build/pnr/eco.odb",
         "build/pnr/eco.def"]

[[fault]]
name = "model_late_irq_arc"
build = "make build/views/zstd_decoder_func_slow.lib && python3 tests/faults/late_model_arc.py build/views/zstd_decoder_func_slow.lib irq"
command = "make check-model"
says = "irq setup slack"
needs = ["build/synth/zstd_decoder.v", "build/pnr/floorplan.odb", "build/pnr/global_place.odb", "build/pnr/place.odb",
         "build/pnr/cts.odb", "build/pnr/global_route.odb", "build/pnr/route.odb", "build/pnr/eco.odb",
         "build/pnr/final.spef", "build/pnr/final.v"]

[[fault]]
name = "model_early_irq_arc"
build = "make build/views/zstd_decoder_func_slow.lib && python3 tests/faults/late_model_arc.py build/views/zstd_decoder_func_slow.lib irq -8"
command = "make check-model"
says = "(optimistic, bound 5.0 ps)"
needs = ["build/synth/zstd_decoder.v", "build/pnr/floorplan.odb", "build/pnr/global_place.odb", "build/pnr/place.odb",
         "build/pnr/cts.odb", "build/pnr/global_route.odb", "build/pnr/route.odb", "build/pnr/eco.odb",
         "build/pnr/final.spef", "build/pnr/final.v"]
