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
