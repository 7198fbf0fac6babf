# Chains by clock from release 1.3: the lite_clk flops lead chain 0, then the clk flops follow, each clock
# in serpentine order, and the stretches are cut to equal lengths, so that only chain 0 crosses between the
# trees, once, through a lockup latch. The tree stage orders each chain again by clock leaf.
if {$flow_revision >= 1.3} {
    source $flow_dir/scan_chains.tcl
    set by_clock [scan_flops_by_clock]
    set lite_flops [serpentine [dict get $by_clock lite_clk]]
    set flops [concat $lite_flops [serpentine [dict get $by_clock clk]]]
    foreach inst $flops {
        if {[string match *u_reset_sync_* [$inst getName]]} { error "scan: a synchronizer stage is a scan flop" }
    }
    set count [llength $flops]
    set all 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr all }
    }
    if {$all != $count} { error "scan: [expr {$all - $count}] scan flops are clocked by neither clock mux" }
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend chains [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    }
    stitch_chains $chains [llength $lite_flops] $lockup_latch_cell $::env(STAGE)_chains.tsv
    puts "scan: [llength $lite_flops] lite_clk and [expr {$count - [llength $lite_flops]}] clk flops, lockup latch after stage [llength $lite_flops] of chain 0"
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops in serpentine order over bands 5 um tall
set band [expr {5.0 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    # spare flip-flops stay out of the chains
    if {[string match spare_* [$inst getName]]} continue
    if {[string match *u_reset_sync_* [$inst getName]]} { error "scan: a synchronizer stage is a scan flop" }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "scan: only $count scan flops" }

# Chains take consecutive stretches of that order. The flops have only QN, so every stage inverts, and the
# list written below records which stages hold the scan input inverted.
set record [open $::env(STAGE)_chains.tsv w]
puts $record "chain\tstage\tinstance\tinverted"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    for {set index $start} {$index < $end} {incr index} {
        set inst [lindex $flops $index 3]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[expr {$index - $start}]"]
            $output connect $previous
        }
        puts $record "$chain\t[expr {$index - $start}]\t[$inst getName]\t[expr {($index - $start) % 2}]"
    }

    # the port buffer that synthesis tied low now takes the last stage
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set buffer_input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
    if {$buffer_input eq "NULL"} { error "scan: scan_out\[$chain\] has no port buffer" }
    $buffer_input disconnect
    $buffer_input connect $previous
    puts "scan: chain $chain has [expr {$end - $start}] stages"
    set start $end
}
close $record
