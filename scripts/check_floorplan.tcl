source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/views.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

# utilization of cells, taps and macros over the core, fill left out
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2 (target %.0f%%, at most %.0f%%)" [expr {100 * $utilization}] $core_area \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit && $outline_frozen} {
    fault "utilization is above [expr {100 * $utilization_limit}]%"
} elseif {$utilization > $utilization_limit} {
    puts "note: utilization is above [expr {100 * $utilization_limit}]%, and the outline is not frozen yet"
}

# keep-out
set left [expr {round(($keepout_center_x - $keepout_size / 2) * $dbu)}]
set right [expr {round(($keepout_center_x + $keepout_size / 2) * $dbu)}]
set bottom [expr {round(($keepout_center_y - $keepout_size / 2) * $dbu)}]
set top [expr {round(($keepout_center_y + $keepout_size / 2) * $dbu)}]
set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
        set hard 1
    }
}
if {!$hard} {
    fault "no hard placement blockage covers the keep-out"
}
foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no routing blockage covers the keep-out on $layer"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
        fault "[$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $left $bottom $right $top]} {
        fault "row [$row getName] crosses the keep-out"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [lmap layer [$via getBoxes] { [$layer getTechLayer] getName }]
            } else {
                set layers [[$box getTechLayer] getName]
            }
            if {![regexp {^(M[1-4]|V[0-4])$} [lindex [lsort $layers] 0]]} continue
            if {[overlaps $box $left $bottom $right $top]} {
                fault "[$net getName] has a shape on [lindex [lsort $layers] 0] in the keep-out"
            }
        }
    }
}

# pin edges
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$name in {VDD VSS}} continue
    set wanted [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
    if {$edge ne $wanted} {
        fault "pin $name is on the $edge edge, not the $wanted"
    }
    if {$name in {clk rst_n lite_clk lite_rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} {
        fault "pin $name is not in the middle of the south edge"
    }
}

# macros: edge and the side their pins face
set plan {
    *u_input_buffer*   south west
    *u_huffman_table0* north west
    *u_huffman_table1* north east
    *u_literal_buffer* north east
    *u_fse_table_ll*   south east
    *u_fse_table_ml*   south west
    *u_fse_table_of*   south west
    *u_window_bank0*   south east
    *u_window_bank1*   south west
}
set grid [expr {round(2.16 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set found 0
    foreach {pattern edge side} $plan {
        if {![string match $pattern $name]} continue
        set found 1
        set box [$inst getBBox]
        set facing [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
        if {$facing ne $side} {
            fault "macro $name faces $facing, not $side ([$inst getOrient])"
        }
        set gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
        if {$gap < 0 || $gap >= $grid} {
            fault "macro $name is [microns $gap] um from the $edge edge of the core"
        }
    }
    if {!$found} {
        fault "macro $name is not in the floorplan"
    }
}

# scan chains
# Each chain is followed from its scan_in port through buffers to the next SI pin, until the scan_out port.
proc next_stages {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_stages [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
        set stages [next_stages $net]
        if {[llength $stages] == 0} break
        if {[llength $stages] > 1} {
            fault "scan chain $chain forks after stage $length"
            break
        }
        set flop [lindex $stages 0]
        if {[string match *u_reset_sync_* [$flop getName]]} {
            fault "scan chain $chain passes a synchronizer stage"
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$length == 0} {
        if {$stitched} { fault "scan chain $chain is empty" }
        lappend lengths 0
        continue
    }
    set stitched 1
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        fault "scan chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
if {$stitched} {
    set total [tcl::mathop::+ {*}$lengths]
    puts "scan chains: [join $lengths {, }] stages, $total of $scan_flops scan flops"
    if {$total != $scan_flops} {
        fault "[expr {$scan_flops - $total}] scan flops are on no chain"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fault "scan chains differ in length"
    }
} else {
    puts "scan chains: not stitched yet"
}

# routing layers
if {$max_layer ne "M7"} {
    fault "the flow routes up to $max_layer"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        fault "the technology has routing layer [$layer getName]"
    }
}
foreach name {M8 M9 V7 V8} {
    if {[$tech findLayer $name] ne "NULL"} {
        fault "the technology has layer $name"
    }
}

if {[llength $faults]} {
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check: pass"
