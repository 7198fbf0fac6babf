set timing_corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
read_spef $::env(SPEF)

# The constraints for the model have no driving cells, which write_timing_model would count into
# every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name [file tail $::env(VIEW)] $::env(VIEW).lib
