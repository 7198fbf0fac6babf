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

# monitor corridor
# The corridor on M5 runs from the keep-out's south edge to the die's north edge, at least 2 um wide and
# centred on the keep-out. A routing blockage on M5 must cover it, and no strap, via or routed wire of the
# block may put M5 there.
set corridor_left [expr {round(($keepout_center_x - $corridor_width / 2) * $dbu)}]
set corridor_right [expr {round(($keepout_center_x + $corridor_width / 2) * $dbu)}]
set corridor_bottom $bottom
set corridor_top [[$block getDieArea] yMax]
puts [format "corridor on %s: x %.3f to %.3f, y %.3f to %.3f um" $corridor_layer [microns $corridor_left] \
    [microns $corridor_right] [microns $corridor_bottom] [microns $corridor_top]]
if {$corridor_layer ne "M5"} {
    fault "the corridor is on $corridor_layer, not M5"
}
if {$corridor_right - $corridor_left < 2 * $dbu} {
    fault "the corridor is [microns [expr {$corridor_right - $corridor_left}]] um wide, less than 2 um"
}
if {abs(($corridor_left + $corridor_right) / 2.0 - ($left + $right) / 2.0) > 0.05 * $dbu} {
    fault "the corridor is not centred on the keep-out"
}
set covered 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
    if {[$box xMin] <= $corridor_left && [$box xMax] >= $corridor_right && [$box yMin] <= $corridor_bottom
            && [$box yMax] >= $corridor_top} {
        set covered 1
    }
}
if {!$covered} {
    fault "no routing blockage on M5 covers the corridor"
}
# the layers of a via, or of a wire's layer
proc shape_layers {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    lsort -unique [lmap part [$via getBoxes] { [$part getTechLayer] getName }]
}
set grid_in_corridor 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {"M5" ni [shape_layers $box]} continue
            if {[overlaps $box $corridor_left $corridor_bottom $corridor_right $corridor_top]} {
                incr grid_in_corridor
                if {$grid_in_corridor <= 10} {
                    fault [format "%s has a shape on M5 in the corridor at x %.3f y %.3f" [$net getName] \
                        [microns [$box xMin]] [microns [$box yMin]]]
                }
            }
        }
    }
}
if {$grid_in_corridor > 10} {
    fault "[expr {$grid_in_corridor - 10}] more grid shapes on M5 in the corridor"
}
# Routed wires: a path's points on M5, the segments between them, and vias with an M5 part.
set half_width [expr {[[$tech findLayer M5] getWidth] / 2}]
set routed_in_corridor 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set last {}
            } \
            $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$layer eq "M5"} {
                    if {[llength $last]} {
                        set x0 [tcl::mathfunc::min [lindex $last 0] [lindex $point 0]]
                        set x1 [tcl::mathfunc::max [lindex $last 0] [lindex $point 0]]
                        set y0 [tcl::mathfunc::min [lindex $last 1] [lindex $point 1]]
                        set y1 [tcl::mathfunc::max [lindex $last 1] [lindex $point 1]]
                    } else {
                        lassign $point x0 y0
                        lassign $point x1 y1
                    }
                    if {$x0 - $half_width < $corridor_right && $x1 + $half_width > $corridor_left
                            && $y0 - $half_width < $corridor_top && $y1 + $half_width > $corridor_bottom} {
                        incr routed_in_corridor
                        if {$routed_in_corridor <= 10} {
                            fault [format "net %s is routed on M5 in the corridor at x %.3f y %.3f" [$net getName] \
                                [microns [lindex $point 0]] [microns [lindex $point 1]]]
                        }
                    }
                }
                set last $point
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                set parts [lmap part [$via getBoxes] { [$part getTechLayer] getName }]
                if {"M5" in $parts && [llength $last]} {
                    lassign $last x y
                    foreach part [$via getBoxes] {
                        if {[[$part getTechLayer] getName] ne "M5"} continue
                        if {$x + [$part xMin] < $corridor_right && $x + [$part xMax] > $corridor_left
                                && $y + [$part yMin] < $corridor_top && $y + [$part yMax] > $corridor_bottom} {
                            incr routed_in_corridor
                            if {$routed_in_corridor <= 10} {
                                fault [format "net %s has a via with M5 in the corridor at x %.3f y %.3f" \
                                    [$net getName] [microns $x] [microns $y]]
                            }
                        }
                    }
                }
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
            } \
            $::odb::dbWireDecoder_VIA {
                set via [$decoder getVia]
                set parts [lmap part [$via getBoxes] { [$part getTechLayer] getName }]
                if {"M5" in $parts && [llength $last]} {
                    lassign $last x y
                    if {$x < $corridor_right && $x > $corridor_left && $y < $corridor_top && $y > $corridor_bottom} {
                        incr routed_in_corridor
                        if {$routed_in_corridor <= 10} {
                            fault [format "net %s has a via with M5 in the corridor at x %.3f y %.3f" \
                                [$net getName] [microns $x] [microns $y]]
                        }
                    }
                }
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
            }
    }
    $decoder -delete
}
if {$routed_in_corridor > 10} {
    fault "[expr {$routed_in_corridor - 10}] more routed shapes on M5 in the corridor"
}
set tracks 0
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne "M5"} continue
    foreach x [$grid getGridX] {
        if {$x - $half_width >= $corridor_left && $x + $half_width <= $corridor_right} { incr tracks }
    }
}
puts "corridor: $tracks M5 tracks, $routed_in_corridor routed shapes of the block on M5 in it"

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

# pin order
# Each edge's buses run in index order at one pitch, in the order that the Integration chapter gives:
# west s_axis_tdata byte by byte with each byte's tkeep bit after it, then tlast, tvalid and tready; east
# m_axis_tdata, tuser, tlast, tvalid and tready; south the AXI4-Lite channels AW, W, B, AR and R (valid,
# ready, fields), then irq, and the scan ports.
proc bits {name width} {
    set found {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend found "$name\[$bit\]" }
    return $found
}
set west {}
for {set byte 0} {$byte < 32} {incr byte} {
    lappend west {*}[lrange [bits s_axis_tdata 256] [expr {8 * $byte}] [expr {8 * $byte + 7}]] "s_axis_tkeep\[$byte\]"
}
lappend west s_axis_tlast s_axis_tvalid s_axis_tready
set east [concat [bits m_axis_tdata 256] [bits m_axis_tuser 2] m_axis_tlast m_axis_tvalid m_axis_tready]
set lite [concat s_axil_awvalid s_axil_awready [bits s_axil_awaddr 12] s_axil_wvalid s_axil_wready \
    [bits s_axil_wdata 32] [bits s_axil_wstrb 4] s_axil_bvalid s_axil_bready [bits s_axil_bresp 2] \
    s_axil_arvalid s_axil_arready [bits s_axil_araddr 12] s_axil_rvalid s_axil_rready [bits s_axil_rdata 32] \
    [bits s_axil_rresp 2] irq]
set scan [concat scan_clk test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
set pitch [expr {round($pin_pitch * $dbu)}]
set placed_in_order 0
foreach {edge names start} [list west $west $west_pins_start east $east $east_pins_start \
                                 south $lite $lite_pins_start south $scan $scan_pins_start] {
    set expected [expr {round($start * $dbu)}]
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fault "no pin $name"
            continue
        }
        set box [$bterm getBBox]
        set position [expr {$edge eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {abs($position - $expected) > 1} {
            fault [format "pin %s is at %.3f um along the %s edge, not at %.3f um, its place in index order" \
                $name [microns $position] $edge [microns $expected]]
        } else {
            incr placed_in_order
        }
        set expected [expr {$expected + $pitch}]
    }
}
puts "pin order: $placed_in_order pins in index order at [format %.3f $pin_pitch] um"

# spare cells
# The list that the floorplan stage wrote names every spare cell, its cell and place. Each must be there,
# fixed, with its inputs on its row's tie-low net and nothing on its outputs, and no other cell may sit on
# a tie net of the spare cells. After a metal-only patch, PATCH_SPARES names the patch's list: a spare
# that it lists as used is held to its cell, place and fixed state only, and a cell that it lists as new
# (logic that the patch left without loads) may sit on a tie net.
set patch_state {}
if {[info exists ::env(PATCH_SPARES)]} {
    if {![file exists $::env(PATCH_SPARES)]} {
        fault "PATCH_SPARES names $::env(PATCH_SPARES), which does not exist"
    } else {
        set channel [open $::env(PATCH_SPARES)]
        set header [gets $channel]
        if {$header ne "instance\tcell\tx_um\ty_um\tstate\tuse"} {
            fault "$::env(PATCH_SPARES) has an unknown header: $header"
        }
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            if {[llength $fields] != 6 || [lindex $fields 4] ni {used free new}} {
                fault "unparsed line in $::env(PATCH_SPARES): $line"
                continue
            }
            dict set patch_state [lindex $fields 0] [lindex $fields 4]
        }
        close $channel
        puts "spare cells: the patch lists [llength [lsearch -all [dict values $patch_state] used]] used and\
            [llength [lsearch -all [dict values $patch_state] new]] new"
    }
}
proc patch_state {name} {
    return [expr {[dict exists $::patch_state $name] ? [dict get $::patch_state $name] : ""}]
}
if {![info exists ::env(SPARE_CELLS)] || ![file exists $::env(SPARE_CELLS)]} {
    fault "SPARE_CELLS must name the list of spare cells that the floorplan stage wrote"
} else {
    set channel [open $::env(SPARE_CELLS)]
    set header [gets $channel]
    if {$header ne "group\tinstance\tcell\tx_um\ty_um\torientation\ttie_net"} {
        fault "$::env(SPARE_CELLS) has an unknown header: $header"
    }
    set listed 0
    set groups {}
    while {[gets $channel line] >= 0} {
        if {[llength [split $line "\t"]] != 7} {
            fault "unparsed line in $::env(SPARE_CELLS): $line"
            continue
        }
        lassign [split $line "\t"] group name cell x y orientation tie
        incr listed
        dict set groups $group 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "spare cell $name is missing"
            continue
        }
        lassign [$inst getLocation] ix iy
        if {[[$inst getMaster] getName] ne $cell || abs($ix - round($x * $dbu)) > 0 || abs($iy - round($y * $dbu)) > 0} {
            fault "spare cell $name is [[$inst getMaster] getName] at ([microns $ix], [microns $iy]), not $cell at ($x, $y)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault "spare cell $name is [$inst getPlacementStatus], not fixed"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [patch_state $name] eq "used"} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[string match TIE* $cell]} {
                if {$net eq "NULL" || [$net getName] ne $tie} { fault "spare tie $name drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $tie" }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ne $tie} { fault "spare cell $name/$pin is not on $tie" }
            } elseif {$net ne "NULL"} {
                fault "spare cell $name/$pin drives [$net getName]"
            }
        }
    }
    close $channel
    foreach net [$block getNets] {
        if {![string match spare_*_tie* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]] && [patch_state [[$iterm getInst] getName]] ne "new"} {
                fault "[[$iterm getInst] getName] is on the spare tie net [$net getName]"
            }
        }
    }
    if {$listed == 0} {
        fault "$::env(SPARE_CELLS) lists no spare cell"
    }
    puts "spare cells: $listed listed in [dict size $groups] groups"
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
# Each chain is followed from its scan_in port through buffers and lockup latches to the next SI pin, until
# the scan_out port.
proc next_stages {net {latches {}}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
            set ::latches_passed $latches
        } elseif {[regexp {^(BUF|HB|INV|DLL)} $master]} {
            set passed [expr {[string match DLL* $master] ? [concat $latches [list $inst]] : $latches}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_stages [$output getNet] $passed]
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
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV|DLL)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]
        && (![string match spare_* [$inst getName]] || [patch_state [$inst getName]] eq "used")} { incr scan_flops }
}

# From release 1.3 the lite_clk flops lead chain 0 and hand over to the clk flops once, through the lockup
# latch, which the lite_clk tree clocks. Earlier releases have no latch, and their crossings are counted.
source [file dirname [info script]]/../flow/scan_chains.tcl
set clock_of {}
set lockup [$block findInst scan_lockup]
if {![catch {scan_flops_by_clock} by_clock]} {
    dict for {clock insts} $by_clock {
        foreach inst $insts { dict set clock_of [$inst getName] $clock }
    }
} elseif {$lockup ne "NULL"} {
    fault "scan chains: the clocks of the scan flops cannot be traced ($by_clock)"
}
proc flop_clock_of_latch {latch} {
    set net [[$latch findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $::clock_of [$inst getName]]} {
            return [dict get $::clock_of [$inst getName]]
        }
    }
    return none
}
proc flop_clock {inst} {
    expr {[dict exists $::clock_of [$inst getName]] ? [dict get $::clock_of [$inst getName]] : "none"}
}
set lengths {}
set stitched 0
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous_clock ""
    while {$net ne "NULL"} {
        set ::latches_passed {}
        set stages [next_stages $net]
        if {[llength $stages] == 1 && [dict size $clock_of]} {
            set clock [flop_clock [lindex $stages 0]]
            set changed [expr {$previous_clock ne "" && $clock ne $previous_clock}]
            incr crossings $changed
            if {$lockup ne "NULL"} {
                if {[llength $::latches_passed] > 1 || ([llength $::latches_passed] && [lindex $::latches_passed 0] ne $lockup)} {
                    fault "scan chain $chain passes a latch other than scan_lockup"
                } elseif {$changed != [llength $::latches_passed]} {
                    fault "scan chain $chain changes clock from $previous_clock to $clock at stage $length\
                        [expr {$changed ? "without" : "with"}] the lockup latch"
                } elseif {$changed && ($chain != 0 || $previous_clock ne "lite_clk" || $clock ne "clk")} {
                    fault "scan chain $chain crosses from $previous_clock to $clock at stage $length"
                } elseif {$changed && [flop_clock_of_latch $lockup] ne "lite_clk"} {
                    fault "the lockup latch is not clocked by lite_clk"
                }
            }
            set previous_clock $clock
        }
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
    puts "scan chains: [join $lengths {, }] stages, $total of $scan_flops scan flops, $crossings crossings\
        between the clock trees[expr {$lockup ne "NULL" ? ", through the lockup latch" : ""}]"
    if {$lockup ne "NULL" && $crossings != 1} {
        fault "scan chains cross between the clock trees $crossings times, once is allowed"
    }
    if {$total != $scan_flops} {
        fault "[expr {$scan_flops - $total}] scan flops are on no chain"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fault "scan chains differ in length"
    }
} else {
    puts "scan chains: not stitched yet"
}

# feed points
# The sign-off configuration's lists of supply sources are copies of the lists that the power grid stage
# writes; a grid change that leaves them behind would feed the drop analysis at the old points.
proc source_lines {file} {
    set channel [open $file]
    set found {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*sources\.(VDD|VSS)\s*=\s*(.*)$} $line -> net points]} {
            dict set found $net [regsub -all {\s+} $points {}]
        }
    }
    close $channel
    return $found
}
if {![info exists ::env(FEED_POINTS)] || ![info exists ::env(SIGNOFF_CONFIG)]} {
    fault "FEED_POINTS and SIGNOFF_CONFIG must name the grid's feed points and the sign-off configuration"
} elseif {![file exists $::env(FEED_POINTS)] || ![file exists $::env(SIGNOFF_CONFIG)]} {
    fault "missing $::env(FEED_POINTS) or $::env(SIGNOFF_CONFIG)"
} else {
    set written [source_lines $::env(FEED_POINTS)]
    set committed [source_lines $::env(SIGNOFF_CONFIG)]
    foreach net {VDD VSS} {
        if {![dict exists $written $net]} {
            fault "$::env(FEED_POINTS) has no $net feed points"
        } elseif {![dict exists $committed $net]} {
            fault "$::env(SIGNOFF_CONFIG) has no $net sources"
        } elseif {[dict get $written $net] ne [dict get $committed $net]} {
            fault "the $net sources in $::env(SIGNOFF_CONFIG) differ from the feed points in $::env(FEED_POINTS)"
        } else {
            puts "feed points: $net sources equal the grid's ([regexp -all {"M7"} [dict get $written $net]] points)"
        }
    }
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
