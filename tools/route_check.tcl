source flow/setup.tcl

# The database holds the router's own rules, which ask more than the kit's deck of cuts inside the cells'
# pins, so the layout is read afresh from its DEF with the technology LEF alone. The router's count leaves
# out markers at fixed shapes and fill, and this check sees them.
read_lef $tech_dir/tech.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(INPUT).def

proc count_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set report $::env(INPUT)_check_drc.rpt
drt::check_drc -output_file $report
set markers [count_markers $report]
set faults [check_wiring]

# what the router left by its own rules, the extra ones included
set left [count_markers $::env(INPUT)_drc.rpt]
puts "route check: $markers markers, $faults wiring faults, $left left by the router"
if {$markers || $faults || $left} {
    exit 1
}
