set timing_corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# constraints as the timer holds them, one command a line
set written $::env(WORK).written.sdc
write_sdc $written
set handle [open $written]
set text [regsub -all {\\\n\s*} [read $handle] " "]
close $handle
file delete $written

# The project's port budgets count from the clock arrival at a reference register. Here each delay counts
# from the clock pin, with the reference's arrival added as a number: the late arrival to an input's setup
# delay and the early one to its hold delay. An output's delay takes the early arrival for setup and the
# late one for hold, and the flat timing also credits each launching register with the pessimism on the
# clock path that it shares with the reference. Since one number serves every path to the port, it is the
# one that leaves the port's worst path with the flat timing's slack.
proc reference_latency {kind side clock reference port} {
    set pin [get_pins $reference]
    set clocks [lmap found [get_property $pin clocks] { get_property $found full_name }]
    if {$clocks ne [list $clock]} {
        error "handoff_sdc: $reference is clocked by {$clocks}, not by $clock alone"
    }
    if {$kind eq "input"} {
        return [get_property $pin arrival_${side}_rise]
    }
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -endpoint_path_count 100 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        return [get_property $pin arrival_[expr {$side eq "max" ? "min" : "max"}]_rise]
    }
    set slacks {}
    set terms {}
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set latency [sta::time_sta_ui [expr {[$path target_clk_delay] + [$path crpr]}]]
        lappend slacks $slack
        lappend terms [expr {$side eq "max" ? $slack - $latency : $slack + $latency}]
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set least [tcl::mathfunc::min {*}$terms]
    expr {$side eq "max" ? $worst - $least : $least - $worst}
}

set lines {}
set referenced 0
foreach line [split $text \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    if {[string match "create_clock -name lite_clk *" $line]} {
        lappend lines "# lite_clk is clk divided by two outside the block, with the rising edges aligned, so the two clocks"
        lappend lines "# are timed as one family and have no clock groups."
    }
    if {[string first "-reference_pin" $line] < 0} {
        lappend lines $line
        continue
    }
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
    if {![regexp $pattern $line -> kind delay clock side reference port]} {
        error "handoff_sdc: can't restate '$line'"
    }
    set latency [reference_latency $kind $side $clock $reference $port]
    set number [expr {$kind eq "input" ? $delay + $latency : $delay - $latency}]
    if {!$referenced} {
        lappend lines "# port delays from the clock pins, with the register clock latency of the $::env(CORNER) corner included"
    }
    lappend lines [format {set_%s_delay %.2f -clock [get_clocks {%s}] -%s -add_delay [get_ports {%s}]} $kind $number $clock $side $port]
    incr referenced
}

set handle [open $::env(VIEW).sdc w]
puts $handle [join $lines \n]
close $handle
puts "handoff_sdc: $referenced port delays restated against the clock pins"
