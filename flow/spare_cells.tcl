# Spare cells for metal-only changes after tape-out
#
# Groups of spare cells stand on a regular grid over the core. A group fills two adjacent rows from the
# grid point to the east, each row with a tie-low cell that holds every input of the row's cells. Outputs
# stay open, the flip-flops take no clock and no scan input, and every spare cell is fixed and kept from
# repair, so that the placer, the clock tree and the scan chains leave them alone. The list of spare cells
# is written beside the stage's database for an ECO script to read.
#
# Sourced by the floorplan script after the taps, the pins and the scan flops, before the power grid.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# rows and the fixed instances that spare cells must not overlap
set spare_rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# orientation of the row segment at y that holds x0 to x1, or "" if none does
proc spare_row_at {y x0 x1} {
    global spare_rows_by_y
    if {![dict exists $spare_rows_by_y $y]} { return "" }
    foreach segment [dict get $spare_rows_by_y $y] {
        lassign $segment left right orientation
        if {$x0 >= $left && $x1 <= $right} { return $orientation }
    }
    return ""
}

proc spare_free {x0 y0 x1 y1} {
    global spare_obstacles
    foreach box $spare_obstacles {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 0 }
    }
    return 1
}

# x of the first site from x on which a row's cells, side by side, fit at y; "" if none within the reach
proc spare_fit_row {masters x y reach} {
    global site_width row_height
    for {set start $x} {$start <= $x + $reach} {incr start $site_width} {
        set cursor $start
        set fits 1
        foreach master $masters {
            set end [expr {$cursor + [$master getWidth]}]
            if {[spare_row_at $y $cursor $end] eq "" || ![spare_free $cursor $y $end [expr {$y + $row_height}]]} {
                set fits 0
                break
            }
            set cursor $end
        }
        if {$fits} { return $start }
    }
    return ""
}

set spare_group_masters {}
foreach row_cells $spare_group_rows {
    set masters {}
    foreach cell [concat $row_cells [list $spare_tie_cell]] {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "spare cells: no cell ${cell}_ASAP7_75t_R" }
        lappend masters $master
    }
    lappend spare_group_masters $masters
}

set core [$block getCoreArea]
set column_step [expr {double([$core dx]) / $spare_columns}]
set row_step [expr {double([$core dy]) / $spare_grid_rows}]
set reach [expr {round($spare_reach * $dbu)}]
set record [open $::env(STAGE)_spare_cells.tsv w]
puts $record "group\tinstance\tcell\tx_um\ty_um\torientation\ttie_net"
set groups 0
set cells 0
set missed {}
for {set row_index 0} {$row_index < $spare_grid_rows} {incr row_index} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        # grid point, on the site grid and on a row boundary
        set x [expr {[$core xMin] + round(($column + 0.5) * $column_step / $site_width) * $site_width}]
        set y [expr {[$core yMin] + round(($row_index + 0.5) * $row_step / $row_height) * $row_height}]
        # the two rows of the group, from the grid point's row up to a reach away, then down
        set placed ""
        set offsets {}
        for {set step 0} {$step * $row_height <= $reach} {incr step} {
            lappend offsets $step
            if {$step} { lappend offsets -$step }
        }
        foreach offset $offsets {
            set base [expr {$y + $offset * $row_height}]
            set starts {}
            set index 0
            foreach masters $spare_group_masters {
                set start [spare_fit_row $masters $x [expr {$base + $index * $row_height}] $reach]
                if {$start eq ""} break
                lappend starts $start
                incr index
            }
            if {[llength $starts] == [llength $spare_group_masters]} {
                set placed $base
                break
            }
        }
        if {$placed eq ""} {
            lappend missed [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        set group [format %02d $groups]
        incr groups
        set index 0
        foreach masters $spare_group_masters start $starts {
            set row_y [expr {$placed + $index * $row_height}]
            set orientation [spare_row_at $row_y $start [expr {$start + 1}]]
            set tie_net [odb::dbNet_create $block spare_${group}_tie$index]
            set cursor $start
            foreach master $masters {
                set name [format "spare_%s_%02d" $group $cells]
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orientation
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [$master getName] eq
                                                    "${spare_tie_cell}_ASAP7_75t_R")} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
                set box [$inst getBBox]
                lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $group $name [$master getName] \
                    [expr {double($cursor) / $dbu}] [expr {double($row_y) / $dbu}] $orientation [$tie_net getName]]
                set cursor [expr {$cursor + [$master getWidth]}]
                incr cells
            }
            $tie_net setDoNotTouch 1
            incr index
        }
    }
}
close $record
set design_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr design_cells
    }
}
puts [format "spare cells: %d groups, %d cells (%.2f%% of the %d design cells); grid points in macros or the keep-out: %d %s" \
    $groups $cells [expr {100.0 * $cells / $design_cells}] $design_cells [llength $missed] [join $missed]]
if {$groups == 0} { error "spare cells: no group placed" }
