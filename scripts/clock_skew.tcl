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

# Latency is the late arrival of the rising edge at a sink, with the derate of the mode's constraints. Macro
# clock pins are sinks, clock gates are not.
proc sink_latencies {clock corner} {
    set latencies {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
            error "clock_skew: no arrival of $clock at [get_full_name $pin]"
        }
        set instance [get_property $pin instance]
        set kind [expr {[get_property $instance is_memory] ? "macros" : "registers"}]
        dict set latencies $kind [get_full_name [expr {$kind eq "macros" ? $pin : $instance}]] $late
    }
    return $latencies
}

proc report_latencies {clock corner latencies} {
    set all {}
    foreach kind {registers macros} {
        if {![dict exists $latencies $kind]} continue
        set values [dict values [dict get $latencies $kind]]
        lappend all {*}$values
        report_row $clock $corner $kind $values
    }
    report_row $clock $corner all $all
}

proc report_row {clock corner kind values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-7s %-9s %6d %9.1f %9.1f %9.1f %8.1f" $clock $corner $kind [llength $values] $low $mean $high \
        [expr {$high - $low}]]
}

# A sink hangs on a tree when a buffer or inverter drives its clock net. With none, every figure is that of
# the bare net behind the clock mux or gate.
proc check_tree {clock} {
    set sinks [all_registers -rise_clock [get_clocks $clock] -clock_pins]
    set buffered 0
    set driven_by_buffer {}
    foreach pin $sinks {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {![dict exists $driven_by_buffer $name]} {
            dict set driven_by_buffer $name 0
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                set cell [get_property $driver instance]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    dict set driven_by_buffer $name 1
                }
            }
        }
        incr buffered [dict get $driven_by_buffer $name]
    }
    if {$buffered == 0} {
        puts "clock_skew: no clock tree for $clock in $::env(INPUT).odb, so it is timed over unbuffered nets"
    } else {
        puts "clock_skew: $buffered of the [llength $sinks] sinks of $clock hang on tree buffers"
    }
}

proc report_header {} {
    puts [format "%-9s %-7s %-9s %6s %9s %9s %9s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]
}

# functional mode
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach clock {clk lite_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        error "clock_skew: no clock $clock in constraints/func.sdc"
    }
    check_tree $clock
}
report_header
foreach clock {clk lite_clk} {
    foreach corner {slow typical fast} {
        set latency($clock,$corner) [sink_latencies $clock $corner]
        if {[dict size $latency($clock,$corner)] == 0} {
            error "clock_skew: clock $clock reaches no register or macro"
        }
        report_latencies $clock $corner $latency($clock,$corner)
    }
}

# memory clock pins against the mean of their clock's registers, and against the aim of the memory's lead
source flow/settings.tcl
puts [format "%-9s %-7s %-40s %9s %9s %9s" clock corner "memory clock pin" latency_ps offset_ps from_aim_ps]
foreach clock {clk lite_clk} {
    foreach corner {slow typical fast} {
        if {![dict exists $latency($clock,$corner) macros]} continue
        set registers [dict values [dict get $latency($clock,$corner) registers]]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        dict for {memory late} [dict get $latency($clock,$corner) macros] {
            set unit [lindex [split $memory ./] 0]
            set lead [expr {[dict exists $memory_clock_lead $unit] ? [dict get $memory_clock_lead $unit] : 0.0}]
            puts [format "%-9s %-7s %-40s %9.1f %+9.1f %+9.1f" $clock $corner $memory $late [expr {$late - $mean}] \
                [expr {$late - $mean + $lead}]]
        }
    }
}

# Skew between the two domains is capture latency less launch latency, over the register pairs that the
# worst setup paths join, up to eight for each endpoint.
puts [format "%-18s %-7s %6s %9s %9s  %s" crossing corner pairs min_ps max_ps "largest skew, launch to capture"]
foreach {launch capture} {clk lite_clk lite_clk clk} {
    foreach corner {slow fast} {
        set launch_latency [dict merge {*}[dict values $latency($launch,$corner)]]
        set capture_latency [dict merge {*}[dict values $latency($capture,$corner)]]
        set skews {}
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -scenes $corner -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint]
        foreach path $paths {
            set start [get_full_name [get_property [get_property $path startpoint] instance]]
            set end [get_full_name [get_property [get_property $path endpoint] instance]]
            if {[dict exists $launch_latency $start] && [dict exists $capture_latency $end]} {
                dict set skews "$start $end" [expr {[dict get $capture_latency $end] - [dict get $launch_latency $start]}]
            }
        }
        if {[dict size $skews] == 0} {
            error "clock_skew: no register of $launch reaches a register of $capture"
        }
        set ranked [lsort -real -stride 2 -index 1 $skews]
        set low [lindex $ranked 1]
        set high [lindex $ranked end]
        set worst [expr {abs($low) > abs($high) ? [lindex $ranked 0] : [lindex $ranked end-1]}]
        puts [format "%-18s %-7s %6d %9.1f %9.1f  %s" "$launch to $capture" $corner [dict size $skews] $low $high $worst]
    }
}

# shift mode, which replaces the functional constraints and keeps the parasitics
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet scan_clk]] == 0} {
    error "clock_skew: no clock scan_clk in constraints/shift.sdc"
}
check_tree scan_clk
report_header
foreach corner {slow typical fast} {
    set latencies [sink_latencies scan_clk $corner]
    if {[dict size $latencies] == 0} {
        error "clock_skew: clock scan_clk reaches no register or macro"
    }
    report_latencies scan_clk $corner $latencies
}
