# scan flops of each clock
# Each clock is followed from the output of its clock mux through buffers, inverters and clock gates to the
# clock pins of the scan flops. Spare flops stay out of the chains.
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set found {}
    foreach {clock mux} {lite_clk u_clock_mux_lite.u_mux clk u_clock_mux_core.u_mux} {
        set inst [$block findInst $mux]
        if {$inst eq "NULL"} { error "scan: no clock mux $mux" }
        set flops {}
        set nets [list [[$inst findITerm Y] getNet]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    if {![string match spare_* [$load getName]]} { lappend flops $load }
                } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                }
            }
        }
        dict set found $clock $flops
    }
    return $found
}

# serpentine order over bands 5 um tall
proc serpentine {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {5.0 * $dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 3}]
}

# The nets of a clock tree in depth-first order from its root, children by serpentine order, so that
# leaves that share a parent follow each other.
proc tree_order {root_net} {
    set order {}
    set stack [list $root_net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $net
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG|HB)} [[$load getMaster] getName]]} { lappend children $load }
        }
        set nets {}
        foreach child [serpentine $children] {
            foreach output [$child getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        for {set index [expr {[llength $nets] - 1}]} {$index >= 0} {incr index -1} {
            lappend stack [lindex $nets $index]
        }
    }
    return $order
}

# flops by nearest neighbour, from a starting point in dbu
proc nearest_order {insts x y} {
    set order {}
    while {[llength $insts]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    return $order
}

# Flops grouped by the leaf net at their clock pin, leaves in the tree's order and flops within a leaf by
# nearest neighbour from the previous one.
proc leaf_order {insts root_nets} {
    set rank {}
    foreach root $root_nets {
        foreach net [tree_order $root] {
            if {![dict exists $rank [$net getName]]} { dict set rank [$net getName] [dict size $rank] }
        }
    }
    set leaves {}
    foreach inst $insts {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $rank $leaf]} { error "scan: [$inst getName] is clocked from $leaf, outside its tree" }
        dict lappend leaves $leaf $inst
    }
    set order {}
    set x 0
    set y 0
    if {[llength $insts]} { lassign [[lindex $insts 0] getLocation] x y }
    foreach leaf [lsort -command [list compare_rank $rank] [dict keys $leaves]] {
        foreach inst [nearest_order [dict get $leaves $leaf] $x $y] {
            lappend order $inst
            lassign [$inst getLocation] x y
        }
    }
    return $order
}
proc compare_rank {rank first second} {
    expr {[dict get $rank $first] - [dict get $rank $second]}
}

# The chains are connected in the given orders, each from its scan_in port, or from that port's buffer, to
# its scan_out port's buffer. Buffers left without loads on the old scan nets are removed. In chain 0 the
# lockup latch, clocked with the last lite_clk stage, sits between that stage and the first clk stage. The
# flops have only QN, so every stage inverts, and the list records which stages hold the scan input inverted.
proc stitch_chains {chains lite_count latch_cell chain_list} {
    set block [ord::get_db_block]
    if {$lite_count == 0 || $lite_count >= [llength [lindex $chains 0]]} {
        error "scan: chain 0 has no crossing from lite_clk to clk for the lockup latch"
    }
    set old_nets {}

    set latch [$block findInst scan_lockup]
    if {$latch eq "NULL"} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_cell] scan_lockup]
        global_connect
    }
    foreach pin {D Q CLK} {
        set iterm [$latch findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    set latch_output [$block findNet scan_lockup_q]
    if {$latch_output eq "NULL"} { set latch_output [odb::dbNet_create $block scan_lockup_q] }

    set record [open $chain_list w]
    puts $record "chain\tstage\tinstance\tinverted"
    set chain 0
    foreach insts $chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $previous
        }
        set loads [lmap iterm [$previous getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            set previous [[[lindex $loads 0] findITerm Y] getNet]
        }

        set stage 0
        foreach inst $insts {
            if {$chain == 0 && $stage == $lite_count} {
                set last [lindex $insts [expr {$stage - 1}]]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_output
                lassign [$last getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous $latch_output
            }
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                lappend old_nets [[$scan_input getNet] getName]
                $scan_input disconnect
            }
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_$stage"]
                $output connect $previous
            }
            puts $record "$chain\t$stage\t[$inst getName]\t[expr {$stage % 2}]"
            incr stage
        }

        # the port buffer that synthesis tied low takes the last stage
        set driver ""
        foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set buffer_input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
        if {$buffer_input eq "NULL"} { error "scan: scan_out\[$chain\] has no port buffer" }
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        if {[$buffer_input getNet] ne "NULL"} {
            lappend old_nets [[$buffer_input getNet] getName]
            $buffer_input disconnect
        }
        $buffer_input connect $previous
        $driver setDoNotTouch $kept
        puts "scan: chain $chain has $stage stages"
        incr chain
    }
    close $record

    # buffers and nets that the old order left without loads
    set removed 0
    while {[llength $old_nets]} {
        set old_nets [lassign $old_nets name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength [$net getITerms]] > [llength $drivers]} continue
        foreach driver $drivers {
            if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
            if {$input ne "NULL"} { lappend old_nets [$input getName] }
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts "scan: $removed buffers left on the old scan nets removed"
}
