# Worst setup path at the slow corner and worst hold path at the fast corner of each streaming port group,
# on a database after global routing: with SPEF set, on its parasitics; otherwise the design is routed
# globally again and timed on the estimate from those routes, as the global route stage times it.
# Usage: INPUT=build/pnr/global_route [SPEF=...] TECH_DIR=build/tech <layout tool> scripts/port_paths.tcl
set timing_corners {slow fast}
source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
source $tech_dir/set_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    foreach corner $timing_corners { read_spef -corner $corner $::env(SPEF) }
} else {
    global_route
    estimate_parasitics -global_routing
}

set port_groups {
    s_axis_tdata  from {s_axis_tdata[*]}
    s_axis_tkeep  from {s_axis_tkeep[*]}
    s_axis_ctrl   from {s_axis_tvalid s_axis_tlast}
    s_axis_tready to   {s_axis_tready}
    m_axis_tdata  to   {m_axis_tdata[*]}
    m_axis_ctrl   to   {m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
    m_axis_tready from {m_axis_tready}
}
foreach {label direction patterns} $port_groups {
    foreach {delay corner} {max slow min fast} {
        set paths [find_timing_paths -$direction [get_ports $patterns] -path_delay $delay -scenes $corner \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} { error "port_paths: no $delay path for $label" }
        set path [lindex $paths 0]
        puts [format "port_path %-13s %-5s %-4s slack %7.1f ps  %s -> %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
            $corner [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
