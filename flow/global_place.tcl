source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The target density stays 10 points above the cells' share of the free rows, so that a netlist larger
# than planned still places and its overflow shows in the reports.
set cell_area 0
set row_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {max($place_density, min(0.95, $cell_area / $row_area + 0.10))}]
puts "global placement: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, density [format %.2f $density]"
global_placement -timing_driven -density $density

# clock muxes side by side
# From release 1.3 the two muxes stand side by side on the lowest row, midway between the clk and scan_clk
# pins on the south edge, so that scan_clk reaches the roots of both trees at one point, and the clock
# path that no register shares, from a pin to the muxes, is as short in shift mode as in functional mode.
# Both are held there from legalization on.
set block [ord::get_db_block]
set clock_muxes [list [$block findInst u_clock_mux_core.u_mux] [$block findInst u_clock_mux_lite.u_mux]]
if {$flow_revision >= 1.3} {
    lassign $clock_muxes core_mux lite_mux
    set x [expr {([lindex [[$block findBTerm clk] getFirstPinLocation] 1] + [lindex [[$block findBTerm scan_clk] getFirstPinLocation] 1]) / 2}]
    set y [[$block getCoreArea] yMin]
    $core_mux setLocation $x $y
    $lite_mux setLocation [expr {$x + [[$core_mux getMaster] getWidth]}] $y
}

# scan chains by location
source $flow_dir/scan_stitch.tcl

# The global placer leaves some cells over the keep-out's blockage, so the cells are legalized before the
# floorplan checks and the early sign-off read this stage.
detailed_placement
if {$flow_revision >= 1.3} {
    foreach mux $clock_muxes {
        $mux setPlacementStatus FIRM
        puts "clock mux [$mux getName] at [lmap coordinate [$mux getLocation] {expr {$coordinate / 1000.0}}]"
    }
}

# database, DEF and a netlist without the taps, which carry no logic
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(STAGE).v

source $flow_dir/stage_checks.tcl
