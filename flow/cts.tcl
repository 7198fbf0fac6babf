set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
# The kit's estimate for clock wires is 51 ohm/um, but the tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# scan clock path and clock muxes
# Shift mode times every input from the register nearest the mean arrival of scan_clk, with no credit for
# the clock path that it shares with the capturing register. From release 1.3 the port buffer and any
# cells on the scan_clk wire to the muxes, and the muxes, take strong sizes, so that the early and late
# arrivals there stay close. The wire's cells are then held at those sizes, because functional mode
# leaves the wire untimed, and repair would size them down.
if {$flow_revision >= 1.3} {
    set nets [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match u_clock_mux_* [$inst getName]]} continue
            if {![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} continue
            set strong [expr {$kind eq "INV" ? "INVx8_ASAP7_75t_$vt" : "BUFx12f_ASAP7_75t_$vt"}]
            $inst setDoNotTouch 0
            replace_cell [$inst getName] $strong
            $inst setDoNotTouch 1
            puts "clock tree: [$inst getName] on the scan_clk wire from $master to $strong, held"
            lappend nets [[$inst findITerm Y] getNet]
        }
    }

    foreach mux {u_clock_mux_core.u_mux u_clock_mux_lite.u_mux} {
        set master [[[$block findInst $mux] getMaster] getName]
        if {[regexp {^AO22x1_ASAP7_75t_(\w+)$} $master -> vt]} {
            replace_cell $mux AO22x2_ASAP7_75t_$vt
            puts "clock tree: $mux from $master to AO22x2_ASAP7_75t_$vt"
        }
    }

    # the wider muxes side by side again, legalized with the tree
    set core_mux [$block findInst u_clock_mux_core.u_mux]
    set lite_mux [$block findInst u_clock_mux_lite.u_mux]
    lassign [$core_mux getLocation] x y
    $core_mux setPlacementStatus PLACED
    $lite_mux setPlacementStatus PLACED
    $lite_mux setLocation [expr {$x + [[$core_mux getMaster] getWidth]}] $y
}

# memory clock pins
# The tree builder would put the memories on a macro tree of their own and clock them ahead of the
# registers, so their clock pins leave the net for the build.
set memory_clocks {}
foreach inst [expr {$flow_revision >= 1.4 ? {} : [$block getInsts]}] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        set registers {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $sink
            }
        }
        lappend memory_clocks [list $iterm $net $registers]
        $iterm disconnect
    }
}
puts "clock tree: [llength $memory_clocks] memory clock pins held back"

# From release 1.4 each memory clock pin is driven by its own clock gate inside the memory's wrapper. The
# gates leave the net for the build instead of the pins, take the drive of a clock buffer, and stand out
# from the memory's edge beside its clock pin, the read and write gates of a register file side by side.
set memory_gates {}
if {$flow_revision >= 1.4} {
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        set pins {}
        foreach sink [$output getITerms] {
            if {[[[$sink getInst] getMaster] isBlock] && [[$sink getMTerm] getName] in {clk rclk wclk}} {
                lappend pins $sink
            }
        }
        if {![llength $pins]} continue
        if {[llength $pins] != 1 || [llength [$output getITerms]] != 2} {
            error "clock tree: gate [$inst getName] drives more than one memory clock pin"
        }
        set pin [lindex $pins 0]
        set clock_input [$inst findITerm CLK]
        set net [$clock_input getNet]
        $clock_input disconnect
        dict lappend memory_gates [[$pin getInst] getName] [list $inst $pin [$net getName]]
    }
    dict for {memory gates} $memory_gates {
        foreach entry $gates {
            lassign $entry inst pin
            if {[[$inst getMaster] getName] ne $memory_gate_cell} {
                replace_cell [$inst getName] $memory_gate_cell
            }
        }
        lassign [[lindex $gates 0 1] getAvgXY] found x y
        set box [[[lindex $gates 0 1] getInst] getBBox]
        set side [expr {$x >= [$box xMax] - $dbu ? 1.0 : -1.0}]
        set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
        set step 0.0
        foreach entry $gates {
            lassign $entry inst
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {int($edge + $side * $memory_gate_distance * $dbu + $step * $dbu)}] $y
            set step [expr {$step + $side * 2.0}]
        }
    }
    puts "clock tree: [dict size $memory_gates] memories' clock gates held back"
}

# trees for clk and lite_clk through their clock muxes
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$tree_options
set_propagated_clock [all_clocks]

# Up to release 1.2 each memory pin gets a buffer of its own beside it, fed from the net one level above
# the nearest leaf of its clock branch.
set dbu [$block getDbUnitsPerMicron]
foreach entry [expr {$flow_revision >= 1.3 ? {} : $memory_clocks}] {
    lassign $entry iterm net registers
    lassign [$iterm getAvgXY] found x y
    set feed $net
    set best 1e30
    foreach register $registers {
        foreach driver [[$register getNet] getITerms] {
            if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set feed [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    $iterm connect $feed
    set box [[$iterm getInst] getBBox]
    set side [expr {$x >= [$box xMax] - $dbu ? 1.0 : -1.0}]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name memory_clock \
        -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]
}
estimate_parasitics -placement

# lite_clk against clk
# The register bank's tree is far smaller than the core's, so buffers are added at its root until the
# mean arrivals at the registers agree. Paths between the two clocks then see no skew but the trees' own.
# From release 1.3 this follows the memory taps, which move the mean arrival of clk a little.
proc balance_lite_clock {} {
    global block dbu lite_delay_buffers clock_balance_tolerance timing_corners
    set core_arrival [mean_clock_arrival clk slow]
    set lite_mux [$block findInst u_clock_mux_lite.u_mux]
    set lite_net [[$lite_mux findITerm Y] getNet]
    lassign [$lite_mux getLocation] x y
    for {set added 0} {$added < $lite_delay_buffers} {incr added} {
        set gap [expr {$core_arrival - [mean_clock_arrival lite_clk slow]}]
        if {$gap < $clock_balance_tolerance} break
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$lite_net getName] -buffer_name lite_delay \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27 * ($added + 1)}]]
        estimate_parasitics -placement
    }
    foreach corner $timing_corners {
        puts "clock tree: mean arrival at $corner, clk [format %.1f [mean_clock_arrival clk $corner]],\
            lite_clk [format %.1f [mean_clock_arrival lite_clk $corner]], $added buffers at the lite_clk root"
    }
}
set ::clock_tree_built 1
if {$flow_revision < 1.3} {
    balance_lite_clock
}

# memory clock pins in the tree
# From release 1.3 each memory gets one buffer beside it for its clock pins on one clock net, fed from the
# net of its clock branch, within reach of the memory, whose arrival brings the pins closest to the mean
# arrival of the clock's registers at the slow corner. The memories' Liberty gives no insertion delay of
# their own. A branch's nets are those behind the pins' old net through the tree's buffers, so a gated
# memory stays behind its clock gate. Each tap loads the tree a little, so the memories are balanced twice.
proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "clock tree: no arrival of a clock at $pin"
    }
    return [list $clock [expr {($early + $late) / 2}]]
}
proc branch_nets {net x y reach} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set load_pin ""
        set distance 1e30
        set buffered 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {min($distance, abs($inst_x - $x) + abs($inst_y - $y))}]
            if {[$iterm isOutputSignal]} {
                set buffered [string match BUF* [[$inst getMaster] getName]]
                continue
            }
            if {$load_pin eq ""} { set load_pin "[$inst getName]/[[$iterm getMTerm] getName]" }
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match memory_clock* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        if {$load_pin ne "" && $buffered && $distance <= $reach} {
            lappend found [list $net $load_pin [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
        }
    }
    return $found
}
if {$flow_revision >= 1.3 && $flow_revision < 1.4} {
    set memories {}
    foreach entry $memory_clocks {
        lassign $entry iterm net
        dict lappend memories [list [[$iterm getInst] getName] [$net getName]] $iterm
    }
    set buffers {}
    for {set round 1} {$round <= 2} {incr round} {
        dict for {key pins} $memories {
            lassign $key memory net_name
            estimate_parasitics -placement
            set pin_names [lmap iterm $pins { expr {"$memory/[[$iterm getMTerm] getName]"} }]
            lassign [[lindex $pins 0] getAvgXY] found x y
            set box [[lindex $pins 0] getInst]
            set side [expr {$x >= [[$box getBBox] xMax] - $dbu ? 1.0 : -1.0}]

            # branch nets within reach, by the arrival at their first load
            set candidates {}
            # The reach doubles, up to four times, while no net within it arrives late enough.
            set reach $memory_clock_reach
            while {1} {
                set candidates {}
                foreach entry [branch_nets [$block findNet $net_name] $x $y [expr {$reach * $dbu}]] {
                    lassign $entry branch load_pin distance
                    lassign [pin_arrival $load_pin] clock arrival
                    lappend candidates [list $branch $arrival $clock $distance]
                }
                if {[llength $candidates]} {
                    set target [mean_clock_arrival [lindex $candidates 0 2] slow]
                    set latest [tcl::mathfunc::max {*}[lmap entry $candidates {lindex $entry 1}]]
                    if {$latest >= $target - 45} break
                }
                if {$reach >= 4 * $memory_clock_reach} break
                set reach [expr {2 * $reach}]
            }
            if {![llength $candidates]} { error "clock tree: no tree net within reach of $memory" }
            puts [format "clock tree: %s has %d tree nets within %.0f um, arriving from %.1f to %.1f ps" $memory \
                [llength $candidates] $reach [tcl::mathfunc::min {*}[lmap entry $candidates {lindex $entry 1}]] \
                [tcl::mathfunc::max {*}[lmap entry $candidates {lindex $entry 1}]]]
            set clock [lindex $candidates 0 2]

            # The buffer's own delay is first taken as 20 ps, then as measured on the last try, and its input
            # wire as 0.3 ps a micron.
            if {$round == 1} {
                foreach iterm $pins {
                    $iterm connect [lindex $candidates 0 0]
                }
                set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin_names] \
                    -buffer_name memory_clock -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]]
                dict set buffers $key [$block findInst [get_name $buffer]]
                set added 20.0
                set best {}
            } else {
                set input [[dict get $buffers $key] findITerm A]
                set branch [$input getNet]
                set reached [tcl::mathfunc::max {*}[lmap pin $pin_names { lindex [pin_arrival $pin] 1 }]]
                if {abs($reached - $target) <= $memory_clock_tolerance} continue
                set current [lsearch -index 0 -inline $candidates $branch]
                set added [expr {$current eq "" ? 20.0 : $reached - [lindex $current 1] - 0.3 * [lindex $current 3]}]
                set best [list $branch $reached]
            }
            set buffer [dict get $buffers $key]
            set tried {}
            for {set attempt 0} {$attempt < 10} {incr attempt} {
                set choice {}
                set gap 1e30
                foreach candidate $candidates {
                    lassign $candidate branch arrival clock distance
                    if {[dict exists $tried [$branch getName]]} continue
                    set miss [expr {abs($arrival + $added + 0.3 * $distance - $target)}]
                    if {$miss < $gap} {
                        set gap $miss
                        set choice $candidate
                    }
                }
                if {$choice eq ""} break
                lassign $choice branch arrival clock distance
                dict set tried [$branch getName] 1
                set input [$buffer findITerm A]
                $input disconnect
                $input connect $branch
                estimate_parasitics -placement
                set reached [tcl::mathfunc::max {*}[lmap pin $pin_names { lindex [pin_arrival $pin] 1 }]]
                set added [expr {$reached - $arrival - 0.3 * $distance}]
                if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $branch $reached]
                }
                if {abs($reached - $target) <= $memory_clock_tolerance} break
            }
            lassign $best branch reached
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $branch
            estimate_parasitics -placement

            # Pins that come early even from the latest net within reach get up to three more buffers in
            # series, each taken back if it makes the miss larger.
            set last [$buffer findITerm Y]
            for {set extra 0} {$extra < 3 && $target - $reached > $memory_clock_tolerance} {incr extra} {
                set delay [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[$last getNet] getName] -buffer_name memory_clock_delay \
                    -location [list [expr {double($x) / $dbu + 2 * $side}] [expr {double($y) / $dbu}]]]
                estimate_parasitics -placement
                set later [tcl::mathfunc::max {*}[lmap pin $pin_names { lindex [pin_arrival $pin] 1 }]]
                set delay [$block findInst [get_name $delay]]
                if {abs($later - $target) >= abs($reached - $target)} {
                    set input [[$delay findITerm A] getNet]
                    set output [[$delay findITerm Y] getNet]
                    odb::dbInst_destroy $delay
                    foreach iterm [$output getITerms] {
                        $iterm disconnect
                        $iterm connect $input
                    }
                    odb::dbNet_destroy $output
                    estimate_parasitics -placement
                    break
                }
                set reached $later
                set last [$delay findITerm Y]
            }
            puts [format "clock tree: round %d, %s on %s%s, %.1f ps at the slow corner against the registers' mean %.1f" \
                $round $memory [$branch getName] [expr {$extra ? " with $extra more buffers" : ""}] $reached $target]
        }
    }
}

# From release 1.4 the gates are tapped as the buffers were, aiming at the registers' mean less the memory's
# lead. The gates of a register file move together. Delay buffers go ahead of the gates, further out from
# the memory, and the gates' own delay is first taken as 30 ps.
proc move_feed {feed branch} {
    foreach iterm $feed {
        $iterm disconnect
        $iterm connect $branch
    }
    estimate_parasitics -placement
}
if {$flow_revision >= 1.4} {
    set feeds {}
    dict for {memory gates} $memory_gates {
        dict set feeds $memory [lmap entry $gates { [lindex $entry 0] findITerm CLK }]
    }
    for {set round 1} {$round <= 2} {incr round} {
        dict for {memory gates} $memory_gates {
            estimate_parasitics -placement
            set pin_names [lmap entry $gates { expr {"$memory/[[[lindex $entry 1] getMTerm] getName]"} }]
            set net_name [lindex $gates 0 2]
            set gate [lindex $gates 0 0]
            lassign [$gate getLocation] x y
            lassign [[lindex $gates 0 1] getAvgXY] found pin_x pin_y
            set box [[[lindex $gates 0 1] getInst] getBBox]
            set side [expr {$pin_x >= [$box xMax] - $dbu ? 1.0 : -1.0}]
            set lead [expr {[dict exists $memory_clock_lead [lindex [split $memory .] 0]] ?
                [dict get $memory_clock_lead [lindex [split $memory .] 0]] : 0.0}]

            set reach $memory_clock_reach
            while {1} {
                set candidates {}
                foreach entry [branch_nets [$block findNet $net_name] $x $y [expr {$reach * $dbu}]] {
                    lassign $entry branch load_pin distance
                    lassign [pin_arrival $load_pin] clock arrival
                    lappend candidates [list $branch $arrival $clock $distance]
                }
                # With a lead the aim can lie below every net within reach as well as above it, so the reach
                # doubles while no net is estimated to land within the tolerance.
                if {[llength $candidates]} {
                    set target [expr {[mean_clock_arrival [lindex $candidates 0 2] slow] - $lead}]
                    set closest [tcl::mathfunc::min {*}[lmap entry $candidates {
                        expr {abs([lindex $entry 1] + 30.0 + 0.3 * [lindex $entry 3] - $target)} }]]
                    if {$closest <= $memory_clock_tolerance} break
                }
                if {$reach >= 4 * $memory_clock_reach} break
                set reach [expr {2 * $reach}]
            }
            if {![llength $candidates]} { error "clock tree: no tree net within reach of $memory" }
            puts [format "clock tree: %s has %d tree nets within %.0f um, arriving from %.1f to %.1f ps" $memory \
                [llength $candidates] $reach [tcl::mathfunc::min {*}[lmap entry $candidates {lindex $entry 1}]] \
                [tcl::mathfunc::max {*}[lmap entry $candidates {lindex $entry 1}]]]

            set feed [dict get $feeds $memory]
            if {$round == 1} {
                move_feed $feed [lindex $candidates 0 0]
                set added 30.0
                set best {}
            } else {
                set branch [[lindex $feed 0] getNet]
                set reached [tcl::mathfunc::max {*}[lmap pin $pin_names { lindex [pin_arrival $pin] 1 }]]
                if {abs($reached - $target) <= $memory_clock_tolerance} continue
                set current [lsearch -index 0 -inline $candidates $branch]
                set added [expr {$current eq "" ? 30.0 : $reached - [lindex $current 1] - 0.3 * [lindex $current 3]}]
                set best [list $branch $reached]
            }
            set tried {}
            for {set attempt 0} {$attempt < 10} {incr attempt} {
                set choice {}
                set gap 1e30
                foreach candidate $candidates {
                    lassign $candidate branch arrival clock distance
                    if {[dict exists $tried [$branch getName]]} continue
                    set miss [expr {abs($arrival + $added + 0.3 * $distance - $target)}]
                    if {$miss < $gap} {
                        set gap $miss
                        set choice $candidate
                    }
                }
                if {$choice eq ""} break
                lassign $choice branch arrival clock distance
                dict set tried [$branch getName] 1
                move_feed $feed $branch
                set reached [tcl::mathfunc::max {*}[lmap pin $pin_names { lindex [pin_arrival $pin] 1 }]]
                set added [expr {$reached - $arrival - 0.3 * $distance}]
                if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $branch $reached]
                }
                if {abs($reached - $target) <= $memory_clock_tolerance} break
            }
            lassign $best branch reached
            move_feed $feed $branch

            # Gates that come early even from the latest net within reach get up to three delay buffers ahead
            # of them, each taken back if it makes the miss larger.
            set extra 0
            while {$extra < 3 && $target - $reached > $memory_clock_tolerance} {
                set feed_names [lmap iterm $feed { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
                set delay [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $feed_names] \
                    -buffer_name memory_clock_delay -location [list [expr {double($x) / $dbu + $side * \
                    ($memory_delay_distance - $memory_gate_distance + 1.5 * $extra)}] [expr {double($y) / $dbu}]]]
                estimate_parasitics -placement
                set later [tcl::mathfunc::max {*}[lmap pin $pin_names { lindex [pin_arrival $pin] 1 }]]
                set delay [$block findInst [get_name $delay]]
                if {abs($later - $target) >= abs($reached - $target)} {
                    set input [[$delay findITerm A] getNet]
                    set output [[$delay findITerm Y] getNet]
                    odb::dbInst_destroy $delay
                    foreach iterm [$output getITerms] {
                        $iterm disconnect
                        $iterm connect $input
                    }
                    odb::dbNet_destroy $output
                    estimate_parasitics -placement
                    break
                }
                set reached $later
                set feed [list [$delay findITerm A]]
                dict set feeds $memory $feed
                incr extra
            }
            puts [format "clock tree: round %d, %s on %s%s, %.1f ps at the slow corner against the registers' mean %.1f less %.0f" \
                $round $memory [$branch getName] [expr {$extra ? " with $extra delay buffers" : ""}] $reached \
                [expr {$target + $lead}] $lead]
        }
    }
}

# port registers against the mean
# From release 1.4 each leaf buffer that clocks mostly the input stream's port registers is fed from the tree
# net, within reach, that brings them closest to the mean arrival of the clock's registers at the slow
# corner, never later than the tolerance. Only nets that feed buffers alone are taken, so no other leaf
# gains a level and no loop forms.
proc sinks_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [lindex [pin_arrival $pin] 1]}] }
    return [expr {$total / [llength $pins]}]
}
proc port_register_miss {reached target} {
    global port_register_tolerance
    set miss [expr {abs($reached - $target)}]
    return [expr {$reached - $target > $port_register_tolerance ? 1000.0 + $miss : $miss}]
}
if {[llength $port_registers]} {
    estimate_parasitics -placement
    set leaves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach prefix $port_registers {
            if {[string match "$prefix*" $name]} { set match 1 }
        }
        if {!$match} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict incr leaves [[$clock_pin getNet] getName]
    }
    dict for {net_name count} $leaves {
        set net [$block findNet $net_name]
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {2 * $count < [llength $sinks] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "clock tree: $net_name keeps its feed, with $count port registers of [llength $sinks] sinks"
            continue
        }
        set feed [$driver findITerm A]
        set feed_name "[$driver getName]/A"
        # the root of the branch: up through the tree's buffers to the clock mux
        set root [$feed getNet]
        while {1} {
            set up ""
            foreach iterm [$root getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set up [[[$iterm getInst] findITerm A] getNet]
                }
            }
            if {$up eq "" || $up eq "NULL"} break
            set root $up
        }
        set target [mean_clock_arrival [lindex [pin_arrival [lindex $sinks 0]] 0] slow]
        set reached [sinks_arrival $sinks]
        set start $reached
        set best [list [$feed getNet] $reached]
        if {$reached - $target > $port_register_tolerance} {
            lassign [$driver getLocation] x y
            set added [expr {$reached - [lindex [pin_arrival $feed_name] 1]}]
            set candidates {}
            foreach entry [branch_nets $root $x $y [expr {$memory_clock_reach * $dbu}]] {
                lassign $entry branch load_pin distance
                set buffers_only 1
                foreach iterm [$branch getITerms] {
                    if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        set buffers_only 0
                    }
                }
                if {!$buffers_only} continue
                set estimate [expr {[lindex [pin_arrival $load_pin] 1] + $added + 0.3 * $distance}]
                lappend candidates [list $branch $estimate]
            }
            # a late landing counts as a miss beyond any early one
            set ranked [lsort -real -index 0 [lmap entry $candidates { list [expr {abs([lindex $entry 1] - $target)}] {*}$entry }]]
            set best_miss [port_register_miss $reached $target]
            foreach entry [lrange $ranked 0 5] {
                lassign $entry miss branch estimate
                move_feed [list $feed] $branch
                set reached [sinks_arrival $sinks]
                if {[port_register_miss $reached $target] < $best_miss} {
                    set best [list $branch $reached]
                    set best_miss [port_register_miss $reached $target]
                }
                if {abs($reached - $target) <= $port_register_tolerance} break
            }
            move_feed [list $feed] [lindex $best 0]
        }
        puts [format "clock tree: %s (%d port registers of %d sinks) on %s, %.1f ps at the slow corner, was %.1f, against the registers' mean %.1f" \
            $net_name $count [llength $sinks] [[lindex $best 0] getName] [lindex $best 1] $start $target]
    }
}

if {$flow_revision >= 1.3} {
    estimate_parasitics -placement
    balance_lite_clock
}

# From release 1.4 each clock mux's select inverter goes to the row above its mux, since it drives the mux's
# A2 pin alone: the placer had put both inverters near the pins, and the tree builder moves the muxes to the
# middle of their sinks, which left an INVx1 driving some 80 um of wire, the worst slew of release 1.3's
# layout and of release 1.4's first. The select is constant in each mode, so no timing changes by it.
set select_inverters {}
if {$flow_revision >= 1.4} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach mux {u_clock_mux_core.u_mux u_clock_mux_lite.u_mux} {
        set inverter [$block findInst [string map {.u_mux .u_select_inverter} $mux]]
        lassign [[$block findInst $mux] getLocation] x y
        $inverter setPlacementStatus PLACED
        $inverter setLocation $x [expr {$y + $row_height}]
        lappend select_inverters $inverter
    }
}

detailed_placement
estimate_parasitics -placement
foreach inverter $select_inverters {
    $inverter setPlacementStatus FIRM
    puts "clock tree: [$inverter getName] at [lmap coordinate [$inverter getLocation] {expr {$coordinate / 1000.0}}]"
}
if {$flow_revision >= 1.3} {
    foreach mux {u_clock_mux_core.u_mux u_clock_mux_lite.u_mux} {
        [$block findInst $mux] setPlacementStatus FIRM
    }
    foreach clock {clk lite_clk} {
        puts [format "clock tree: registers of %s at %.1f ps at the slow corner after legalization" $clock \
            [mean_clock_arrival $clock slow]]
    }
    set pins [lmap entry $memory_clocks { lindex $entry 0 }]
    dict for {memory gates} $memory_gates {
        foreach entry $gates { lappend pins [lindex $entry 1] }
    }
    foreach iterm $pins {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [pin_arrival $pin] clock arrival
        puts [format "clock tree: %s at %.1f ps of %s at the slow corner after legalization" $pin $arrival $clock]
    }
}
write_db $::env(STAGE)_tree.odb
write_def $::env(STAGE)_tree.def
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# scan chains by clock leaf
# From release 1.3 each chain keeps its flops and is ordered again by the leaves of the built tree, so that
# a shift path joins flops of one leaf or of neighbouring ones. The lite_clk flops stay ahead of the latch.
if {$flow_revision >= 1.3} {
    source $flow_dir/scan_chains.tcl
    set lite [dict create]
    foreach inst [dict get [scan_flops_by_clock] lite_clk] { dict set lite [$inst getName] 1 }
    set members {}
    set list [open $::env(CHAINS)]
    gets $list
    while {[gets $list line] >= 0} {
        lassign [split $line \t] chain stage name
        dict lappend members $chain [$block findInst $name]
    }
    close $list
    set roots {}
    foreach mux {u_clock_mux_lite.u_mux u_clock_mux_core.u_mux} {
        lappend roots [[[$block findInst $mux] findITerm Y] getNet]
    }
    set chains {}
    set lite_count 0
    dict for {chain insts} $members {
        set lite_insts {}
        set core_insts {}
        foreach inst $insts {
            if {[dict exists $lite [$inst getName]]} { lappend lite_insts $inst } else { lappend core_insts $inst }
        }
        if {$chain == 0} {
            set lite_count [llength $lite_insts]
        } elseif {[llength $lite_insts]} {
            error "scan: chain $chain holds lite_clk flops"
        }
        lappend chains [concat [leaf_order $lite_insts [lrange $roots 0 0]] [leaf_order $core_insts [lrange $roots 1 1]]]
    }
    stitch_chains $chains $lite_count $lockup_latch_cell $::env(STAGE)_chains.tsv
    detailed_placement
    estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $setup_margin
# The chains' shift paths are held off by scan_en in this mode. The case analysis is lifted for hold
# repair, because shift mode clocks the same trees and its paths from QN to SI are the shortest.
unset_case_analysis [get_ports scan_en]
if {$flow_revision >= 1.3} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$flow_revision >= 1.3} { set_dont_use $hold_cells }
buffer_delay_cell_loads
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_sdc $::env(STAGE).sdc

source $flow_dir/reports.tcl
