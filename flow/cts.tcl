set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
# The kit's estimate for clock wires is 51 ohm/um, but the tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# memory clock pins
# The tree builder would put the memories on a macro tree of their own and clock them ahead of the
# registers, so their clock pins leave the net for the build.
set memory_clocks {}
foreach inst [$block getInsts] {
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

# trees for clk and lite_clk through their clock muxes
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$tree_options
set_propagated_clock [all_clocks]

# Each memory pin gets a buffer of its own beside it, fed from the net one level above the nearest leaf
# of its clock branch, so that it is clocked with the registers and not a long leaf wire later.
set dbu [$block getDbUnitsPerMicron]
foreach entry $memory_clocks {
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
set ::clock_tree_built 1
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
detailed_placement
estimate_parasitics -placement
write_db $::env(STAGE)_tree.odb
write_def $::env(STAGE)_tree.def
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_sdc $::env(STAGE).sdc

source $flow_dir/reports.tcl
