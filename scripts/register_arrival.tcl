# Clock arrival of named registers against the mean arrival of the clk registers, at SS and FF, midway
# between early and late, as the port budgets count it. REGISTERS lists glob patterns of register names
# (without bit indices); INPUT, SPEF and TECH_DIR as for scripts/clock_skew.tcl. Used for the layout records.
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
if {![info exists ::env(REGISTERS)]} { error "register_arrival: set REGISTERS" }
foreach corner {slow fast} {
    set all {}
    set groups {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_memory]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "register_arrival: no arrival of clk at [get_full_name $pin]"
        }
        set middle [expr {($early + $late) / 2}]
        lappend all $middle
        regsub {\$.*$} [get_full_name $inst] {} group
        regsub {(\[\d+\])+$} $group {} group
        foreach pattern $::env(REGISTERS) {
            if {[string match $pattern $group]} { dict lappend groups $group $middle }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s corner: mean arrival of %d clk registers %.1f ps" $corner [llength $all] $mean]
    if {![dict size $groups]} { error "register_arrival: no register matches $::env(REGISTERS)" }
    dict for {group values} $groups {
        puts [format "  %-45s %4d flops, against the mean: min %+6.1f mean %+6.1f max %+6.1f ps" $group \
            [llength $values] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
}
