set timing_corners {slow fast}
if {[info exists ::env(TIMING_CORNERS)]} {
    set timing_corners $::env(TIMING_CORNERS)
}
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

read_db $::env(INPUT).odb
source $tech_dir/set_rc.tcl

# the flow's own extraction at every corner loaded
foreach corner $timing_corners {
    if {[llength $timing_corners] > 1} {
        read_spef -corner $corner $::env(SPEF)
    } else {
        read_spef $::env(SPEF)
    }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst hold slack of each endpoint
# One endpoint can end paths of several path groups, so the smallest slack is kept.
set corner fast
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni $timing_corners} {
    puts "hold_slacks: corner $corner is not loaded ($timing_corners)"
    exit 1
}
set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
set worst [dict create]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$scope] {
    set pin [sta::get_full_name [$end pin]]
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1.0} {
        puts "hold_slacks: no finite slack at $pin ($slack)"
        exit 1
    }
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
    }
}
if {![dict size $worst]} {
    puts "hold_slacks: no hold endpoint found"
    exit 1
}

set output [open $::env(OUTPUT) w]
foreach pin [lsort [dict keys $worst]] {
    puts $output [format "%s\t%.3f" $pin [expr {[dict get $worst $pin] * 1e12}]]
}
close $output
puts [format "hold_slacks: %d endpoints at corner %s with corners {%s} loaded, worst %.1f ps" \
    [dict size $worst] $corner $timing_corners [expr {[tcl::mathfunc::min {*}[dict values $worst]] * 1e12}]]
