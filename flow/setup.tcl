set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_dir $::env(TECH_DIR)

set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# timing views
# A stage that repairs hold sets timing_corners to {slow fast} before it sources this file.
if {![info exists timing_corners]} {
    set timing_corners {slow}
}
set corner_tags {slow SS fast FF typical TT}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set tag [dict get $corner_tags $corner]
    set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {L R SL} {
        foreach group {AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
                       SEQ_${vt}VT_${tag}_nldm_220123.lib} {
            read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[subst $group]
        }
    }
    # the memories have one typical view, which serves every corner
    foreach macro $macros {
        read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
}

# The layout steps bar the cells that synthesis bars, so repairs add no flop without a scan twin and no
# cell that the kit keeps out for congestion.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# From release 1.4 a delay cell never drives a large load: the load moves behind a buffer.
proc buffer_delay_cell_loads {} {
    global delay_cell_load_limit flow_revision
    if {$flow_revision < 1.4} return
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        with_output_to_variable text [list report_net -digits 4 [$net getName]]
        if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load]} {
            error "hold repair: no load of [$net getName] in report_net"
        }
        # in fF, the kit's unit
        if {$load <= $delay_cell_load_limit} continue
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name delay_load \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        # insert_buffer holds what it touched, which later repairs must be free to change
        set buffer [$block findInst [get_name $buffer]]
        foreach object [list $inst $buffer [[$inst findITerm Y] getNet] [[$buffer findITerm Y] getNet]] {
            $object setDoNotTouch 0
        }
        incr moved
    }
    puts "hold repair: $moved delay cell loads over $delay_cell_load_limit fF moved behind a buffer"
}

# The shift session holds its hold cells against later setup repair. From release 1.4 a later hold repair
# may still buffer after them, so the hold is lifted around it and put back.
proc held_hold_cells {} {
    global flow_revision
    set held {}
    if {$flow_revision < 1.4} { return $held }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [regexp {^(hold|delay_load)\d+$} [$inst getName]]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    return $held
}
proc hold_again {held} {
    foreach inst $held { $inst setDoNotTouch 1 }
}
