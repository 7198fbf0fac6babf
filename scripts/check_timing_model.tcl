set timing_corners [list $::env(CORNER)]
source [file dirname [info script]]/../flow/setup.tcl

# largest differences in ps between the model's port slacks and the flat ones: a model slack above the flat
# one (optimistic, which could hide a violation at the chip) and below it (pessimistic, which costs the
# chip margin). The model writer's setup arcs of s_axil_arvalid and s_axil_araddr, each of which fans out
# to every read data register, lie 3.5 to 6 ps above what the timer computes at the same slews, so the
# pessimistic side has the wider bound.
set optimistic_bound 5.0
set pessimistic_bound 10.0

proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# flat timing: routed netlist, parasitics and the project's constraints
if {$::env(STEP) eq "flat"} {
    read_db $::env(INPUT).odb
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set handle [open $::env(SLACKS) w]
    dict for {name slacks} [port_slacks [get_ports *]] {
        puts $handle [join [list $name {*}$slacks] \t]
    }
    close $handle
    exit
}

# the model in a block of its own, with the block's ports taken from the hand-off netlist
set handle [open $::env(NETLIST)]
set ports {}
set declarations {}
set design ""
while {[gets $handle line] >= 0} {
    if {$design eq ""} {
        regexp {^\s*module\s+([^\s(]+)} $line -> design
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $handle
set wrapper $::env(WORK).wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_model ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $::env(MODEL)
read_verilog $wrapper
link_design ${design}_model
read_sdc $::env(HANDOFF_SDC)
set model [port_slacks [get_ports *]]

# Clock pins carry every path of their clock, and a maximum delay that ignores clock latency can't be
# applied to the model's checks, which hold that latency. Both kinds of port are named and left out.
set skipped {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set skipped [get_full_name $source] "clock pin"
    }
}
set handle [open $::env(HANDOFF_SDC)]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{(\S+)\}\]} $line -> name]} {
        dict set skipped $name "maximum delay that ignores clock latency"
    }
}
close $handle

set flat {}
set handle [open $::env(SLACKS)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name setup hold
    dict set flat $name [list $setup $hold]
}
close $handle

set faults 0
set compared 0
set worst {0 "" ""}
foreach name [lsort [dict keys $model]] {
    if {[dict exists $skipped $name]} {
        puts "not compared: $name, [dict get $skipped $name]"
        continue
    }
    if {![dict exists $flat $name]} {
        puts "fault: $name is a port of the model and not of the routed design"
        incr faults
        continue
    }
    foreach check {setup hold} model_slack [dict get $model $name] flat_slack [dict get $flat $name] {
        set model_timed [timed $model_slack]
        set flat_timed [timed $flat_slack]
        if {!$model_timed && !$flat_timed && $model_slack eq $flat_slack} continue
        if {!$model_timed || !$flat_timed} {
            puts "fault: $name $check slack $model_slack in the model, $flat_slack flat"
            incr faults
            continue
        }
        incr compared
        set difference [expr {abs($model_slack - $flat_slack)}]
        if {$difference > [lindex $worst 0]} {
            set worst [list $difference $name $check]
        }
        set side [expr {$model_slack > $flat_slack ? "optimistic" : "pessimistic"}]
        set bound [expr {$side eq "optimistic" ? $optimistic_bound : $pessimistic_bound}]
        if {$difference > $bound} {
            puts [format "fault: %s %s slack %.2f ps in the model, %.2f flat, %.2f apart (%s, bound %.1f ps)" $name \
                $check $model_slack $flat_slack $difference $side $bound]
            incr faults
        }
    }
}
puts [format "%s %s: %d port slacks compared, worst difference %.2f ps (%s %s), bounds %.1f ps optimistic, %.1f ps pessimistic" \
    $::env(MODE) $::env(CORNER) $compared {*}$worst $optimistic_bound $pessimistic_bound]
if {$faults || !$compared} {
    puts "[file tail $::env(MODEL)]: $faults port slacks differ from the flat timing"
    exit 1
}
