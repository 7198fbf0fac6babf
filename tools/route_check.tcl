source flow/setup.tcl
read_db $::env(INPUT).odb

# The router's count leaves out markers at fixed shapes and fill, so the routed database is checked
# afresh, and its wiring traced for opens.
set report $::env(INPUT)_check_drc.rpt
drt::check_drc -output_file $report
set handle [open $report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [check_wiring]
puts "route check: $markers markers, $faults wiring faults"
if {$markers || $faults} {
    exit 1
}
