set timing_corners [list $::env(CORNER)]
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

read_db $::env(INPUT).odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# pin skew allowance and each clock's own uncertainty, as the constraints give them
foreach name {lite_clk_late lite_clk_early clk_hold clk_setup lite_clk_hold lite_clk_setup} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
        puts "crossing_slack: FAIL, the constraints set no $name"
        exit 1
    }
}

# Each row is launch, capture, check, the allowance that the check carries, and the capture clock's own
# uncertainty, which the inter-clock uncertainty replaces.
set crossings [list \
    clk lite_clk hold $lite_clk_late $lite_clk_hold \
    clk lite_clk setup $lite_clk_early $lite_clk_setup \
    lite_clk clk hold $lite_clk_early $clk_hold \
    lite_clk clk setup $lite_clk_late $clk_setup]

proc worst_paths {launch capture check} {
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack
}

proc worst_slack {paths} {
    set slacks [lmap path $paths { sta::time_sta_ui [$path slack] }]
    tcl::mathfunc::min {*}$slacks
}

# slack with the allowance in the constraints
foreach {launch capture check allowance own} $crossings {
    set paths [worst_paths $launch $capture $check]
    if {![llength $paths]} {
        puts "crossing_slack: FAIL, no $check path from $launch to $capture at $::env(CORNER)"
        exit 1
    }
    set with_allowance($launch,$check) [worst_slack $paths]
}

# Slack without the allowance, with each capture clock's own uncertainty on the crossings, must keep the
# allowance. The difference from the slack above shows that the constraints carry it.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -hold $lite_clk_hold
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -setup $lite_clk_setup
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -hold $clk_hold
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -setup $clk_setup

set status 0
puts [format "%-18s %-7s %-6s %9s %10s %12s %11s %10s  %s" crossing corner check endpoints slack_ps allowance_ps \
    margin_ps sdc_ps "worst endpoint"]
foreach {launch capture check allowance own} $crossings {
    set paths [worst_paths $launch $capture $check]
    set raw [worst_slack $paths]
    set margin [expr {$raw - $allowance}]
    set carried [expr {abs($with_allowance($launch,$check) - $margin) < 0.05}]
    set endpoint [get_full_name [[lindex $paths 0] pin]]
    puts [format "%-18s %-7s %-6s %9d %10.1f %12.1f %11.1f %10.1f  %s" "$launch to $capture" $::env(CORNER) $check \
        [llength $paths] $raw $allowance $margin $with_allowance($launch,$check) $endpoint]
    if {$margin < 0.0} {
        puts "crossing_slack: FAIL, $check slack from $launch to $capture at $::env(CORNER) is below the allowance of $allowance ps"
        set status 1
    }
    if {!$carried} {
        puts "crossing_slack: FAIL, the constraints do not carry the $allowance ps allowance on $check paths from $launch to $capture"
        set status 1
    }
}
if {$status == 0} {
    puts "crossing_slack: PASS at $::env(CORNER)"
}
exit $status
