set platform $::env(FLOW_HOME)/platforms/asap7
set tech_dir $::env(TECH_DIR)

# typical views, as for the power figures of sign-off
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                       OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/func.sdc
source $tech_dir/set_rc.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# cell activity from a workload dump, else 0.1 transitions a clk cycle on every net
if {[info exists ::env(ACTIVITY)]} {
    set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : "zstd_decoder_tb/dut"}]
    if {[string match *.saif $::env(ACTIVITY)]} {
        read_saif -scope $scope $::env(ACTIVITY)
    } else {
        read_vcd -scope $scope $::env(ACTIVITY)
    }
    puts "power_grid: activity from $::env(ACTIVITY)"
} else {
    set_power_activity -global -activity 0.1 -duty 0.5
    set_power_activity -input -activity 0.1 -duty 0.5
    puts "power_grid: activity estimated, 0.1 transitions a cycle on every net"
}
report_power

# The memory views are placeholders, so every macro draws a fixed estimate instead.
set macro_power 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set power [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? 0.004 : 0.0025}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_power [expr {$macro_power + $power}]
}
puts [format "power_grid: %.1f mW set on the macros" [expr {1000 * $macro_power}]]

# Sources sit at both ends of every M7 strap, where the chip's straps meet the block on the north and
# south edges.
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$::env(INPUT)_ir"}]
file mkdir $output
set supply 0.7
set sources {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "power_grid: no net $net_name" }
    set file $output/$net_name.vsrc
    set stream [open $file w]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set size [expr {double([$box xMax] - [$box xMin]) / $dbu}]
            foreach y [list [expr {[$box yMin] / double($dbu) + 0.1}] [expr {[$box yMax] / double($dbu) - 0.1}]] {
                puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
                incr count
            }
        }
    }
    close $stream
    if {$count == 0} { error "power_grid: $net_name has no M7 strap" }
    puts "power_grid: $count sources on $net_name"
    dict set sources $net_name $file
}

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    if {[catch {analyze_power_grid -net $net_name -vsrc [dict get $sources $net_name] \
                    -voltage_file $output/$net_name.voltage.csv -error_file $output/$net_name.errors.txt} message]} {
        error "power_grid: analysis of $net_name failed: $message"
    }
}

proc png_chunk {stream type data} {
    puts -nonewline $stream [binary format I [string length $data]]
    puts -nonewline $stream $type$data
    puts -nonewline $stream [binary format I [zlib crc32 $type$data]]
}

# map of 1 um pixels, drawn four times larger, with the macro outlines
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pixel 1.0
set zoom 4
set columns [expr {int(ceil($die_width / $pixel))}]
set rows [expr {int(ceil($die_height / $pixel))}]
array set outline {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {int([$box xMin] / $dbu / $pixel)}]
    set right [expr {min($columns - 1, int([$box xMax] / $dbu / $pixel))}]
    set bottom [expr {int([$box yMin] / $dbu / $pixel)}]
    set top [expr {min($rows - 1, int([$box yMax] / $dbu / $pixel))}]
    for {set column $left} {$column <= $right} {incr column} {
        set outline([expr {$bottom * $columns + $column}]) 1
        set outline([expr {$top * $columns + $column}]) 1
    }
    for {set row $bottom} {$row <= $top} {incr row} {
        set outline([expr {$row * $columns + $left}]) 1
        set outline([expr {$row * $columns + $right}]) 1
    }
}

# worst drop of each rail, and its map
set worst_total 0.0
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set stream [open $output/$net_name.voltage.csv]
    gets $stream
    array unset map
    array unset instance_drop
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4} continue
        lassign [lrange $fields end-2 end] x y voltage
        set drop [expr {abs($volts - $voltage)}]
        set cell [expr {int($y / $pixel) * $columns + int($x / $pixel)}]
        if {![info exists map($cell)] || $map($cell) < $drop} { set map($cell) $drop }
        set instance [lindex $fields 0]
        if {![info exists instance_drop($instance)] || [lindex $instance_drop($instance) 0] < $drop} {
            set instance_drop($instance) [list $drop $x $y]
        }
    }
    close $stream
    if {[array size instance_drop] == 0} { error "power_grid: no voltages for $net_name" }
    set ranked [lsort -real -decreasing -index 1 [lmap {instance value} [array get instance_drop] { list $instance {*}$value }]]
    lassign [lindex $ranked 0] instance worst x y
    set worst_total [expr {max($worst_total, $worst)}]
    puts [format "power_grid: %s worst drop %.2f mV, %.2f%% of %.2f V, at (%.1f, %.1f) um" $net_name \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $x $y]

    # fillers and taps draw nothing, so only working cells are named
    set named 0
    foreach place $ranked {
        lassign $place instance drop x y
        set type [[[$block findInst $instance] getMaster] getType]
        if {$type ni {CORE BLOCK}} continue
        puts [format "power_grid: %s %.2f mV at (%.1f, %.1f) um on %s" $net_name [expr {1000 * $drop}] $x $y $instance]
        if {[incr named] == 5} break
    }
    set percentile [lindex $ranked [expr {[llength $ranked] / 100}] 1]
    puts [format "power_grid: %s drop at 99%% of the instances below %.2f mV" $net_name [expr {1000 * $percentile}]]

    # Pins are coloured from blue (no drop) to red (the 3% limit of 21 mV) and white above it, north up.
    # Empty pixels stay black, and macro outlines are grey.
    set limit [expr {0.03 * $supply}]
    set image ""
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line \x00
        for {set column 0} {$column < $columns} {incr column} {
            set cell [expr {$row * $columns + $column}]
            if {[info exists outline($cell)]} {
                set colour \x80\x80\x80
            } elseif {![info exists map($cell)]} {
                set colour \x00\x00\x00
            } elseif {$map($cell) > $limit} {
                set colour \xff\xff\xff
            } else {
                set share [expr {$map($cell) / $limit}]
                set colour [binary format ccc [expr {int(255 * $share)}] [expr {int(255 * (1 - abs(2 * $share - 1)))}] \
                    [expr {int(255 * (1 - $share))}]]
            }
            append line [string repeat $colour $zoom]
        }
        append image [string repeat $line $zoom]
    }
    set stream [open $output/$net_name.png wb]
    puts -nonewline $stream \x89PNG\r\n\x1a\n
    png_chunk $stream IHDR [binary format IIccccc [expr {$zoom * $columns}] [expr {$zoom * $rows}] 8 2 0 0 0]
    png_chunk $stream IDAT [zlib compress $image]
    png_chunk $stream IEND ""
    close $stream
    puts "power_grid: map of $net_name in $output/$net_name.png"
}

puts [format "power_grid: worst drop %.2f mV, %.2f%% of %.2f V" [expr {1000 * $worst_total}] \
    [expr {100 * $worst_total / $supply}] $supply]
