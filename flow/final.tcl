set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
source $tech_dir/set_rc.tcl

# extracted parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 $tech_dir/rcx.rules
extract_parasitics -ext_model_file $tech_dir/rcx.rules
write_spef $::env(STAGE).spef
foreach corner $timing_corners {
    read_spef -corner $corner $::env(STAGE).spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/reports.tcl

# netlist without taps and fill, abstract and constraints
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::env(STAGE).v
write_abstract_lef -bloat_occupied_layers $::env(STAGE).lef
write_sdc $::env(STAGE).sdc
