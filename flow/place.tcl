source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# port buffers, slew and load
# scan_en reaches every scan flop and clock gate. Its case analysis is lifted while ports and nets are
# buffered, because a held port would keep all its loads.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs

# Outputs that gates drive straight, such as the readies and valids gated by a reset synchronizer, get
# a buffer of their own, as every port must have a buffer or a register.
foreach port [get_ports -filter "direction == output" *] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^(BUF|INV|HB|SDF|DFF)} $master]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_name $net] -buffer_name output_buffer
}

# From release 1.3 an output that a flip-flop drives straight, on a net that also feeds a scan input or
# logic, gets a buffer of its own, so that the port meets no logic.
if {$flow_revision >= 1.3} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] < 2} continue
        if {![regexp {^(SDF|DFF)} [[[lindex $drivers 0] getMaster] getName]]} continue
        set inner [odb::dbNet_create $block "output_register_net$added"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "output_register_buffer$added"]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        lassign [[lindex $drivers 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    global_connect
    puts "place: $added outputs driven by a flip-flop with other loads get a buffer"
}

# The port buffers are kept through every later repair, which would otherwise remove those on late paths.
foreach port [get_ports *] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            set_dont_touch $cell
        }
    }
}
repair_design
set_case_analysis 0 [get_ports scan_en]
write_db $::env(STAGE)_repair_design.odb
write_def $::env(STAGE)_repair_design.def

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
write_db $::env(STAGE)_repair_timing.odb
write_def $::env(STAGE)_repair_timing.def

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(STAGE).v

# reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
