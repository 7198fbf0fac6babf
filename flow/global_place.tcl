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

# scan chains by location
source $flow_dir/scan_stitch.tcl

# The global placer leaves some cells over the keep-out's blockage, so the cells are legalized before the
# floorplan checks and the early sign-off read this stage.
detailed_placement

# database, DEF and a netlist without the taps, which carry no logic
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(STAGE).v

source $flow_dir/stage_checks.tcl
