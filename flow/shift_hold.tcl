set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold in shift mode
# The resets and scan_en are inputs timed against scan_clk here, with no hold budget, and reach the
# register pins through little more than their port buffers. Functional mode never times them for hold.
# The stream inputs were repaired in functional mode against the same trees, but shift mode times them
# from another reference register, whose clock arrives up to 35 ps earlier than the input register's; with
# the bus pins in index order that left s_axis_tdata 4 ps of hold at sign-off. So they are repaired here
# too, but for s_axis_tvalid and m_axis_tready, whose setup paths into the header parser are the tight
# ones that start at the ports.
set_false_path -hold -from [get_ports $shift_hold_excluded]
report_wns -min
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
if {$flow_revision >= 1.3} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$flow_revision >= 1.3} { set_dont_use $hold_cells }
buffer_delay_cell_loads

# Functional mode gives the resets no hold check, so its later setup repairs would remove these buffers.
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $::env(STAGE).odb
write_def $::env(STAGE).def

foreach corner $timing_corners {
    puts "corner $corner"
    report_check_types -scenes $corner -min_delay -removal -digits 1
}
report_wns -min
report_tns -min
