set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_propagated_clock [all_clocks]

# rules that the technology LEF leaves out
source $::env(ROUTE_RULES)

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $::env(STAGE)_drc.rpt -verbose 1

# The kit's LEF states no antenna rule, so this check is expected to find nothing, and no diode is
# inserted.
check_antennas -report_file $::env(STAGE)_antenna.rpt

# fill every gap of the rows, beside the taps
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before any extraction, which would drop the router's patches.
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
