set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_propagated_clock [all_clocks]

# rules that the technology LEF leaves out
source $::env(ROUTE_RULES)

# V1 cuts of the grid's via stacks, in squares of 1 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v1 [[ord::get_db_tech] findLayer V1]
set grid_cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            lassign [$box getViaXY] x y
            foreach cut [[$box getBlockVia] getBoxes] {
                if {[$cut getTechLayer] ne $v1} continue
                set left [expr {$x + [$cut xMin]}]
                set bottom [expr {$y + [$cut yMin]}]
                dict lappend grid_cuts [list [expr {$left / $dbu}] [expr {$bottom / $dbu}]] \
                    [list $left $bottom [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
            }
        }
    }
}

proc master_cuts {master} {
    global v1
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    set cuts {}
    foreach shape $shapes {
        if {[$shape getTechLayer] eq $v1} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $cuts
}

proc clashes {inst cuts} {
    global grid_cuts dbu
    set spacing [expr {0.030 * $dbu}]
    foreach cut $cuts {
        set rect [odb::Rect]
        $rect init {*}$cut
        [$inst getTransform] apply $rect
        set column [expr {[$rect xMin] / $dbu}]
        set row [expr {[$rect yMin] / $dbu}]
        foreach x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            foreach y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                if {![dict exists $grid_cuts [list $x $y]]} continue
                foreach grid_cut [dict get $grid_cuts [list $x $y]] {
                    lassign $grid_cut left bottom right top
                    set dx [expr {max([$rect xMin] - $right, $left - [$rect xMax])}]
                    set dy [expr {max([$rect yMin] - $top, $bottom - [$rect yMax])}]
                    if {$dx > 0 && $dy > 0 && hypot($dx, $dy) < $spacing} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Scan flops hold a V1 cut in their SE pin. Where placement left one 3 nm to the side of a grid cut, the
# pair breaks the corner rule and no route can mend it, so the cell moves to the nearest free place, within
# 12 sites and 2 rows, that clears it. Mirrored in place instead, such cells shut in the pins of their
# neighbours. The global routes of the moved cells' nets follow.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax] $inst]
    }
}

proc place_is_free {inst left bottom {around_movable 0}} {
    global row_spans taken
    if {![dict exists $row_spans $bottom]} {
        return 0
    }
    set right [expr {$left + [[$inst getMaster] getWidth]}]
    set inside 0
    foreach span [dict get $row_spans $bottom] {
        if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [dict get $taken $bottom] {
        lassign $other other_left other_right other_inst
        if {$other_inst eq $inst || $left >= $other_right || $right <= $other_left} continue
        if {!$around_movable || [$other_inst getPlacementStatus] ne "PLACED"} {
            return 0
        }
    }
    return 1
}

set steps {}
foreach rows {0 -1 1 -2 2} {
    for {set sites -12} {$sites <= 12} {incr sites} {
        if {$rows == 0 && $sites == 0} continue
        lappend steps [list [expr {abs($sites) * $site_width + abs($rows) * $row_height}] $sites $rows]
    }
}
set steps [lsort -integer -index 0 $steps]

set cuts_of {}
set moved 0
set pushed {}
set clashing 0
global_route -start_incremental
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $cuts_of [$master getName]]} {
        dict set cuts_of [$master getName] [master_cuts $master]
    }
    set cuts [dict get $cuts_of [$master getName]]
    if {$cuts eq "" || ![clashes $inst $cuts]} continue
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set cleared 0
    foreach step $steps {
        lassign $step distance sites rows
        set left [expr {$x + $sites * $site_width}]
        set bottom [expr {$y + $rows * $row_height}]
        if {![place_is_free $inst $left $bottom]} continue
        $inst setOrient [expr {$rows == 0 ? $orient : [dict get $row_orients $bottom]}]
        $inst setLocation $left $bottom
        if {![clashes $inst $cuts]} {
            set cleared 1
            break
        }
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    if {$cleared} {
        dict set taken $y [lsearch -all -inline -not -index 2 [dict get $taken $y] $inst]
        dict lappend taken $bottom [list $left [expr {$left + [$master getWidth]}] $inst]
        incr moved
        continue
    }

    # In a full stretch of row the cell takes a place one site aside anyway, and is held there while the
    # legalizer makes room around it.
    foreach sites {1 -1 2 -2} {
        set left [expr {$x + $sites * $site_width}]
        if {![place_is_free $inst $left $y 1]} continue
        $inst setLocation $left $y
        if {![clashes $inst $cuts]} {
            set cleared 1
            break
        }
        $inst setLocation $x $y
    }
    if {$cleared} {
        dict set taken $y [lsearch -all -inline -not -index 2 [dict get $taken $y] $inst]
        dict lappend taken $y [list $left [expr {$left + [$master getWidth]}] $inst]
        lappend pushed $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $pushed {
    $inst setPlacementStatus $status
}

# what the legalizer moved may clash in turn
foreach inst [$block getInsts] {
    set cuts [dict get $cuts_of [[$inst getMaster] getName]]
    if {$cuts ne "" && [clashes $inst $cuts]} {
        incr clashing
    }
}
global_route -end_incremental
puts "route: [expr {$moved + [llength $pushed] / 2}] cells moved off the grid's V1 cuts, [expr {[llength $pushed] / 2}] of them by the legalizer, $clashing cells too near after"

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $::env(STAGE)_drc.rpt -verbose 1

# The kit's LEF states no antenna rule, so this check is expected to find nothing, and no diode is
# inserted.
check_antennas -report_file $::env(STAGE)_antenna.rpt

# fill every gap of the rows, beside the taps
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before any extraction, which would drop the router's patches.
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
