lassign $argv out_dir file_list threads
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# slow corner, three thresholds, memories last
foreach vt {L R SL} {
    read_liberty [list \
        $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $libs/fakeram_256x64.lib $libs/fakeram_256x128.lib $libs/fakeram7_256x32.lib $libs/fakeregfile_128x64.lib]

# Every register must have a scan twin, so the flops with a Q output, the latches and the scan flops
# themselves are barred.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set handle [open $file_list]
set sources [split [string trim [read $handle]] \n]
close $handle
read_rtl -top zstd_decoder {*}$sources

# the functional constraints of the release being built
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

write_netlist $out_dir/zstd_decoder.v
write_register_record $out_dir/registers.tsv
report_cell_usage
report_checks -path_count 5
report_wns
