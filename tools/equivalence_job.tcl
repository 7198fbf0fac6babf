lassign $argv out_dir rtl_list netlist stages threads

# eqcheck refuses inputs in its working folder, so they go one folder below
file delete -force $out_dir
file mkdir $out_dir/in
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend liberty $libs/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    lappend liberty $libs/$macro.lib
}

# reference without the scan outputs, which the RTL ties low
set handle [open $rtl_list]
set sources [split [string trim [read $handle]] \n]
close $handle
set lib_flags {}
foreach file $liberty { lappend lib_flags --lib $file }
exec gatesyn ref --top zstd_decoder {*}$lib_flags --remove-port scan_out --threads $threads \
    -o $out_dir/in/ref.v --findings $out_dir/findings.txt {*}$sources > $out_dir/reference.log 2>@1

# netlist copy with scan_out left as inner wires
set handle [open $netlist]
set text [read $handle]
close $handle
regsub {,\s*scan_out\s*\)} $text ")" text
regsub {(\(\s*)scan_out\s*,} $text "\\1" text
regsub {,\s*scan_out\s*,} $text "," text
regsub {output\s*\[7:0\]\s*scan_out\s*;} $text "wire \[7:0\] scan_out;" text
set handle [open $out_dir/in/net.v w]
puts -nonewline $handle $text
close $handle
file copy $stages $out_dir/in/stages

# x in the reference (reads past the end of an array, undriven bits) may take any value in the netlist
set golden_x free
set handle [open $out_dir/findings.txt]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $handle

set liberty_list [join [lmap file $liberty { string cat ' $file ' }] ", "]
set handle [open $out_dir/job.yaml w]
puts $handle "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'zstd_decoder'
verilog_design2_top: 'zstd_decoder'
liberty_files: \[$liberty_list\]
mode: replace
golden_x: $golden_x
reset: {rst_n: 0, lite_rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: \['clk', 'lite_clk', 'scan_clk'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/stages'\]
threads: $threads
budget_wall_s: 900
report_json: 'report.json'"
close $handle
