set timing_corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
source $tech_dir/set_rc.tcl
extract_parasitics -ext_model_file $tech_dir/rcx.rules
write_spef $::env(VIEW).spef
read_spef $::env(VIEW).spef

# The constraints for the model have no driving cells, which write_timing_model would count into
# every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name zstd_decoder_$::env(CORNER) $::env(VIEW).lib
