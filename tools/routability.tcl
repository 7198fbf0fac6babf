source flow/setup.tcl
read_db $::env(INPUT).odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# a trial global route of a copy, which leaves the database as it is
check_routability -report_file $::env(INPUT)_congestion.rpt
