# Setup at the slow corner at the enable pin of every clock gate, and the worst three of those paths in full,
# from the routed layout and its SPEF. INPUT, SPEF and TECH_DIR as for scripts/clock_skew.tcl. Used for the
# layout and sign-off records of release 1.4; hold paths come from the sign-off command's reports.
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_dir $::env(TECH_DIR)
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# timing views at the three corners
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {L R SL} {
        foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    # the memories have a typical view only, which serves both corners
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_db $::env(INPUT).odb
set block [ord::get_db_block]
source $tech_dir/set_rc.tcl

# parasitics from a given SPEF, by extraction once the nets are routed, else from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $tech_dir/rcx.rules
} else {
    estimate_parasitics -placement
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set gates {}
foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set pin [get_pins [get_full_name $inst]/ENA]
    set path [find_timing_paths -to $pin -path_delay max -scenes slow]
    if {![llength $path]} { error "gate_paths: no setup path to [get_full_name $pin]" }
    lappend gates [list [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
}
if {![llength $gates]} { error "gate_paths: no clock gate found" }
set gates [lsort -real -index 0 $gates]
puts [format "setup at the slow corner at the enable pins of %d clock gates (func)" [llength $gates]]
puts [format "  %9s  %-60s %s" slack_ps "enable pin" startpoint]
foreach entry $gates {
    lassign $entry slack pin start
    puts [format "  %+9.1f  %-60s %s" $slack $pin $start]
}
foreach entry [lrange $gates 0 2] {
    report_checks -path_delay max -scenes slow -to [get_pins [lindex $entry 1]] -format full_clock_expanded -digits 1
}

