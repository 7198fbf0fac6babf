set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
source $tech_dir/set_rc.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extracted parasitics of each corner
define_process_corner -ext_model_index 0 $tech_dir/rcx.rules
extract_parasitics -ext_model_file $tech_dir/rcx.rules
write_spef $::env(STAGE)_routed.spef
foreach corner $timing_corners {
    read_spef -corner $corner $::env(STAGE)_routed.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Hold is repaired here on the extracted routes in each mode, because the repairs of the earlier stages
# judged it on estimates, and those of shift mode only before the routes. The inputs whose setup paths
# into the header parser are tight are left out in shift mode, as at the clock tree stage.
set mode [expr {[llength [get_clocks -quiet scan_clk]] && ![llength [get_clocks -quiet clk]] ? "shift" : "func"}]
if {$mode eq "shift"} {
    set_false_path -hold -from [get_ports $shift_hold_excluded]
    set hold_before [sta::worst_slack -min]
}
set hold_needed [expr {$hold_before < $hold_margin}]
puts [format "eco: %s mode, worst hold %.1f ps on the extracted routes, margin %d ps" $mode $hold_before $hold_margin]

# From release 1.3 setup is mended here too, in functional mode and a few cells at a time, because the
# flow's worst setup slack at the slow corner reads about 10 ps below sign-off's and the routes of a new
# placement can leave it short of the aim.
set setup_needed [expr {$flow_revision >= 1.3 && $mode eq "func" && $setup_before < $eco_setup_target}]
puts [format "eco: worst setup %.1f ps on the extracted routes, aim %d ps" $setup_before $eco_setup_target]

# The timer gives a net that case analysis holds constant no slew at all, while sign-off times it as if it
# switched (the scan_en tree in functional mode), so limits are judged with the case analysis lifted.
set held {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend held $port $value
        unset_case_analysis $port
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Sign-off extracts on its own and read slews up to 6.3% above these on the slowest pins. From release 1.4
# the repair aims at release 1.2's worst slew at sign-off, 237.5 ps, less those 6.3%: 30% below the 320 ps
# limit, so that a net the placement repair left slow, such as a long scan_en branch, is mended here.
set slew_margin [expr {$flow_revision >= 1.4 ? 30 : 7}]
if {[sta::max_slew_check_slack_limit] >= $slew_margin / 100.0
    && [sta::max_capacitance_check_slack_limit] >= 0
    && [sta::max_fanout_check_slack_limit] >= 0 && !$hold_needed && !$setup_needed} {
    puts "eco: nothing to mend"
    write_db $::env(STAGE).odb
    write_def $::env(STAGE).def
    exit
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $places
}

# repair on the routes
remove_fillers
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin $slew_margin
foreach {port value} $held {
    set_case_analysis $value $port
}
if {$setup_needed} {
    repair_timing -setup -setup_margin $eco_setup_target -few_cells -skip_cell_moves
}
if {$hold_needed} {
    set held_cells [held_hold_cells]
    if {$flow_revision >= 1.3} { unset_dont_use $hold_cells }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    if {$flow_revision >= 1.3} { set_dont_use $hold_cells }
    buffer_delay_cell_loads
    hold_again $held_cells
}
foreach {port value} $held {
    unset_case_analysis $port
}

# Cells that the repair left as they were are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}

# wires of every net whose pins changed or moved
set after [cell_places]
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, $changed cells new, resized or moved, $destroyed nets to route again"
global_route -end_incremental

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $::env(STAGE)_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before the extraction that checks the result.
write_db $::env(STAGE).odb
write_def $::env(STAGE).def

extract_parasitics -ext_model_file $tech_dir/rcx.rules
write_spef $::env(STAGE).spef
foreach corner $timing_corners {
    read_spef -corner $corner $::env(STAGE).spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout misses left"
foreach {port value} $held {
    set_case_analysis $value $port
}
source $flow_dir/reports.tcl

# no new setup or hold miss
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "eco: worst setup slack %.1f ps before, %.1f after; hold %.1f before, %.1f after" \
    $setup_before $setup_after $hold_before $hold_after]
if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
    puts "eco: the repair cost setup or hold"
    exit 1
}
