set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_propagated_clock [all_clocks]

global_route -congestion_report_file $::env(STAGE)_congestion.rpt -verbose
estimate_parasitics -global_routing
source $flow_dir/reports.tcl
write_db $::env(STAGE)_first.odb

# repair on the routes, then the touched nets are routed again
global_route -start_incremental
# The timer gives a net that case analysis holds constant no slew, so scan_en is free for the design repair,
# as at placement, and its tree is repaired on the routes too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
set held_cells [held_hold_cells]
if {$flow_revision >= 1.3} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$flow_revision >= 1.3} { set_dont_use $hold_cells }
buffer_delay_cell_loads
hold_again $held_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE)_congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_guides $::env(STAGE).guide

source $flow_dir/reports.tcl
