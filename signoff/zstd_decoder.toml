include = "signoff/zstd_decoder.limits.toml"
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/synth/zstd_decoder.v"
def = "build/route/zstd_decoder.def"
gds = "build/route/zstd_decoder.gds"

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
lef = ["build/tech/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# scan ports carry no functional data; in func they get half a clk period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
workload = "test=workload"
sources.VDD = [["M7", 210.256, 0.100], ["M7", 210.256, 109.900], ["M7", 200.272, 0.100], ["M7", 200.272, 109.900], ["M7", 190.288, 0.100], ["M7", 190.288, 109.900], ["M7", 180.304, 0.100], ["M7", 180.304, 109.900], ["M7", 170.320, 0.100], ["M7", 170.320, 109.900], ["M7", 160.336, 0.100], ["M7", 160.336, 109.900], ["M7", 150.352, 0.100], ["M7", 150.352, 109.900], ["M7", 140.368, 0.100], ["M7", 140.368, 109.900], ["M7", 130.384, 0.100], ["M7", 130.384, 109.900], ["M7", 120.400, 0.100], ["M7", 120.400, 109.900], ["M7", 110.416, 0.100], ["M7", 110.416, 109.900], ["M7", 100.432, 0.100], ["M7", 100.432, 109.900], ["M7", 90.448, 0.100], ["M7", 90.448, 109.900], ["M7", 80.464, 0.100], ["M7", 80.464, 109.900], ["M7", 70.480, 0.100], ["M7", 70.480, 109.900], ["M7", 60.496, 0.100], ["M7", 60.496, 109.900], ["M7", 50.512, 0.100], ["M7", 50.512, 109.900], ["M7", 40.528, 0.100], ["M7", 40.528, 109.900], ["M7", 30.544, 0.100], ["M7", 30.544, 109.900], ["M7", 20.560, 0.100], ["M7", 20.560, 109.900], ["M7", 10.576, 0.100], ["M7", 10.576, 109.900], ["M7", 209.552, 0.100], ["M7", 209.552, 109.900], ["M7", 199.568, 0.100], ["M7", 199.568, 109.900], ["M7", 189.584, 0.100], ["M7", 189.584, 109.900], ["M7", 179.600, 0.100], ["M7", 179.600, 109.900], ["M7", 169.616, 0.100], ["M7", 169.616, 109.900], ["M7", 159.632, 0.100], ["M7", 159.632, 109.900], ["M7", 149.648, 0.100], ["M7", 149.648, 109.900], ["M7", 139.664, 0.100], ["M7", 139.664, 109.900], ["M7", 129.680, 0.100], ["M7", 129.680, 109.900], ["M7", 119.696, 0.100], ["M7", 119.696, 109.900], ["M7", 109.712, 0.100], ["M7", 109.712, 109.900], ["M7", 99.728, 0.100], ["M7", 99.728, 109.900], ["M7", 89.744, 0.100], ["M7", 89.744, 109.900], ["M7", 79.760, 0.100], ["M7", 79.760, 109.900], ["M7", 69.776, 0.100], ["M7", 69.776, 109.900], ["M7", 59.792, 0.100], ["M7", 59.792, 109.900], ["M7", 49.808, 0.100], ["M7", 49.808, 109.900], ["M7", 39.824, 0.100], ["M7", 39.824, 109.900], ["M7", 29.840, 0.100], ["M7", 29.840, 109.900], ["M7", 19.856, 0.100], ["M7", 19.856, 109.900], ["M7", 9.872, 0.100], ["M7", 9.872, 109.900], ["M7", 208.848, 0.100], ["M7", 208.848, 109.900], ["M7", 198.864, 0.100], ["M7", 198.864, 109.900], ["M7", 188.880, 0.100], ["M7", 188.880, 109.900], ["M7", 178.896, 0.100], ["M7", 178.896, 109.900], ["M7", 168.912, 0.100], ["M7", 168.912, 109.900], ["M7", 158.928, 0.100], ["M7", 158.928, 109.900], ["M7", 148.944, 0.100], ["M7", 148.944, 109.900], ["M7", 138.960, 0.100], ["M7", 138.960, 109.900], ["M7", 128.976, 0.100], ["M7", 128.976, 109.900], ["M7", 118.992, 0.100], ["M7", 118.992, 109.900], ["M7", 109.008, 0.100], ["M7", 109.008, 109.900], ["M7", 99.024, 0.100], ["M7", 99.024, 109.900], ["M7", 89.040, 0.100], ["M7", 89.040, 109.900], ["M7", 79.056, 0.100], ["M7", 79.056, 109.900], ["M7", 69.072, 0.100], ["M7", 69.072, 109.900], ["M7", 59.088, 0.100], ["M7", 59.088, 109.900], ["M7", 49.104, 0.100], ["M7", 49.104, 109.900], ["M7", 39.120, 0.100], ["M7", 39.120, 109.900], ["M7", 29.136, 0.100], ["M7", 29.136, 109.900], ["M7", 19.152, 0.100], ["M7", 19.152, 109.900], ["M7", 9.168, 0.100], ["M7", 9.168, 109.900]]
sources.VSS = [["M7", 215.248, 0.100], ["M7", 215.248, 109.900], ["M7", 205.264, 0.100], ["M7", 205.264, 109.900], ["M7", 195.280, 0.100], ["M7", 195.280, 109.900], ["M7", 185.296, 0.100], ["M7", 185.296, 109.900], ["M7", 175.312, 0.100], ["M7", 175.312, 109.900], ["M7", 165.328, 0.100], ["M7", 165.328, 109.900], ["M7", 155.344, 0.100], ["M7", 155.344, 109.900], ["M7", 145.360, 0.100], ["M7", 145.360, 109.900], ["M7", 135.376, 0.100], ["M7", 135.376, 109.900], ["M7", 125.392, 0.100], ["M7", 125.392, 109.900], ["M7", 115.408, 0.100], ["M7", 115.408, 109.900], ["M7", 105.424, 0.100], ["M7", 105.424, 109.900], ["M7", 95.440, 0.100], ["M7", 95.440, 109.900], ["M7", 85.456, 0.100], ["M7", 85.456, 109.900], ["M7", 75.472, 0.100], ["M7", 75.472, 109.900], ["M7", 65.488, 0.100], ["M7", 65.488, 109.900], ["M7", 55.504, 0.100], ["M7", 55.504, 109.900], ["M7", 45.520, 0.100], ["M7", 45.520, 109.900], ["M7", 35.536, 0.100], ["M7", 35.536, 109.900], ["M7", 25.552, 0.100], ["M7", 25.552, 109.900], ["M7", 15.568, 0.100], ["M7", 15.568, 109.900], ["M7", 5.584, 0.100], ["M7", 5.584, 109.900], ["M7", 214.544, 0.100], ["M7", 214.544, 109.900], ["M7", 204.560, 0.100], ["M7", 204.560, 109.900], ["M7", 194.576, 0.100], ["M7", 194.576, 109.900], ["M7", 184.592, 0.100], ["M7", 184.592, 109.900], ["M7", 174.608, 0.100], ["M7", 174.608, 109.900], ["M7", 164.624, 0.100], ["M7", 164.624, 109.900], ["M7", 154.640, 0.100], ["M7", 154.640, 109.900], ["M7", 144.656, 0.100], ["M7", 144.656, 109.900], ["M7", 134.672, 0.100], ["M7", 134.672, 109.900], ["M7", 124.688, 0.100], ["M7", 124.688, 109.900], ["M7", 114.704, 0.100], ["M7", 114.704, 109.900], ["M7", 104.720, 0.100], ["M7", 104.720, 109.900], ["M7", 94.736, 0.100], ["M7", 94.736, 109.900], ["M7", 84.752, 0.100], ["M7", 84.752, 109.900], ["M7", 74.768, 0.100], ["M7", 74.768, 109.900], ["M7", 64.784, 0.100], ["M7", 64.784, 109.900], ["M7", 54.800, 0.100], ["M7", 54.800, 109.900], ["M7", 44.816, 0.100], ["M7", 44.816, 109.900], ["M7", 34.832, 0.100], ["M7", 34.832, 109.900], ["M7", 24.848, 0.100], ["M7", 24.848, 109.900], ["M7", 14.864, 0.100], ["M7", 14.864, 109.900], ["M7", 4.880, 0.100], ["M7", 4.880, 109.900], ["M7", 213.840, 0.100], ["M7", 213.840, 109.900], ["M7", 203.856, 0.100], ["M7", 203.856, 109.900], ["M7", 193.872, 0.100], ["M7", 193.872, 109.900], ["M7", 183.888, 0.100], ["M7", 183.888, 109.900], ["M7", 173.904, 0.100], ["M7", 173.904, 109.900], ["M7", 163.920, 0.100], ["M7", 163.920, 109.900], ["M7", 153.936, 0.100], ["M7", 153.936, 109.900], ["M7", 143.952, 0.100], ["M7", 143.952, 109.900], ["M7", 133.968, 0.100], ["M7", 133.968, 109.900], ["M7", 123.984, 0.100], ["M7", 123.984, 109.900], ["M7", 114.000, 0.100], ["M7", 114.000, 109.900], ["M7", 104.016, 0.100], ["M7", 104.016, 109.900], ["M7", 94.032, 0.100], ["M7", 94.032, 109.900], ["M7", 84.048, 0.100], ["M7", 84.048, 109.900], ["M7", 74.064, 0.100], ["M7", 74.064, 109.900], ["M7", 64.080, 0.100], ["M7", 64.080, 109.900], ["M7", 54.096, 0.100], ["M7", 54.096, 109.900], ["M7", 44.112, 0.100], ["M7", 44.112, 109.900], ["M7", 34.128, 0.100], ["M7", 34.128, 109.900], ["M7", 24.144, 0.100], ["M7", 24.144, 109.900], ["M7", 14.160, 0.100], ["M7", 14.160, 109.900], ["M7", 4.176, 0.100], ["M7", 4.176, 109.900]]
