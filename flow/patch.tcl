# metal-only patch of release 1.2 on the spare cells
# reads:  INPUT (routed base, .odb), SDC, PLAN (gate, flop and port lines of the change), SPARES (spare
#         cells and tie nets of the floorplan), CHAINS (scan chains of the base)
# writes: STAGE.odb, .def, .spef and _drc.rpt, STAGE_nets.txt (nets routed again), STAGE_chains.tsv (the
#         chains with the new flops), STAGE_spares.tsv (every spare, used, free or new)
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb
source $tech_dir/set_rc.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc read_table {path} {
    set handle [open $path]
    set rows {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[string match "#*" $line]} continue
        lappend rows [split $line \t]
    }
    close $handle
    return $rows
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

# place of a net's driver, a cell or the port's pin
proc net_place {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [place_of $driver]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "patch: net [$net getName] has no driver"
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# The spare cells and their tie nets are dont_touch, and the flag is lifted for the edit only.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} { lappend objects $old }
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects { $object setDoNotTouch 0 }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach object $objects flag $held { $object setDoNotTouch $flag }
}

# spare cells and tie nets of the floorplan
set spare_rows [lrange [read_table $::env(SPARES)] 1 end]
set spare_group {}
set tie_nets {}
foreach row $spare_rows {
    lassign $row group name cell x y orientation tie
    dict set spare_group $name $group
    set inst [find_inst $name]
    if {[string match TIELO* $cell]} {
        dict set tie_nets $name [find_net $tie]
    }
}

# A spare is free while every input is on a tie net and its output is unconnected.
proc spare_free {name} {
    set inst [find_inst $name]
    if {[string match TIELO* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match "spare_*_tie*" [[$iterm getNet] getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {cell place} {
    set best ""
    foreach row $::spare_rows {
        set name [lindex $row 1]
        if {[lindex $row 2] ne $cell || ![spare_free $name] || [dict exists $::chosen_spares $name]} continue
        set d [distance $place [place_of [find_inst $name]]]
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    if {$best eq ""} { error "patch: no free spare $cell left" }
    return $best
}

proc nearest_tie {place} {
    set best ""
    dict for {name net} $::tie_nets {
        set d [distance $place [place_of [find_inst $name]]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# plan of the change, with gate, flop and port lines
set plan [read_table $::env(PLAN)]

# Each gate or flop, in the order of the plan, takes the free spare of its cell nearest to the places that
# it joins. These are the drivers of its input nets, the spares already taken for it and the pins it drives.
set chosen_spares {}
set patch_inst {}
foreach row $plan {
    set kind [lindex $row 0]
    if {$kind ni {gate flop}} continue
    lassign $row kind id cell
    set places {}
    foreach item [lrange $row 3 end] {
        if {[regexp {^(\w+)=(.+)$} $item -> pin value] && $pin ne "register"} {
            if {[dict exists $patch_inst $value]} {
                lappend places [place_of [dict get $patch_inst $value]]
            } elseif {$value ne "0"} {
                lappend places [net_place [find_net $value]]
            }
        } elseif {[regexp {^(.+)/(\w+)$} $item -> inst pin] && ![dict exists $patch_inst $inst]
                  && ![regexp {^[gf]\d+$} $inst]} {
            lappend places [place_of [find_inst $inst]]
        }
    }
    foreach port_row $plan {
        if {[lindex $port_row 0] eq "port" && [string match "*=$id/*" [lindex $port_row 3]]} {
            lappend places [place_of [find_inst [lindex $port_row 2]]]
        }
    }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    set centre [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    set name [nearest_spare $cell $centre]
    dict set chosen_spares $name $id
    dict set patch_inst $id [find_inst $name]
    puts [format "patch: %s %s takes %s at (%.2f, %.2f), %.1f um from the centre of its %d places" $kind $id $name \
        {*}[lmap v [place_of [find_inst $name]] {expr {$v / 1000.0}}] \
        [expr {[distance $centre [place_of [find_inst $name]]] / 1000.0}] [llength $places]]
}

# output nets of the taken spares
set block [ord::get_db_block]
set patch_net {}
dict for {id inst} $patch_inst {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "patch_[$inst getName]_[[$iterm getMTerm] getName]"]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch 1
            touch $net
            dict set patch_net $id $net
        }
    }
}

proc value_net {value} {
    if {[dict exists $::patch_net $value]} {
        return [dict get $::patch_net $value]
    }
    return [find_net $value]
}

# connections of the plan
# The nets that lose a load are kept, because the logic that drove them may now have no load at all.
set released {}
foreach row $plan {
    set kind [lindex $row 0]
    if {$kind in {gate flop}} {
        set inst [dict get $patch_inst [lindex $row 1]]
        foreach item [lrange $row 3 end] {
            if {[regexp {^(\w+)=(.+)$} $item -> pin value] && $pin ne "register" && $value ne "0"} {
                reconnect [$inst findITerm $pin] [value_net $value]
            } elseif {[regexp {^(.+)/(\w+)$} $item -> sink pin] && ![regexp {^[gf]\d+$} $sink]} {
                set iterm [[find_inst $sink] findITerm $pin]
                lappend released [$iterm getNet]
                reconnect $iterm [dict get $patch_net [lindex $row 1]]
            }
        }
    } elseif {$kind eq "port"} {
        lassign $row kind port buffer connection
        regexp {^(\w+)=(\w+)/\w+$} $connection -> pin id
        set iterm [[find_inst $buffer] findITerm $pin]
        lappend released [$iterm getNet]
        reconnect $iterm [dict get $patch_net $id]
    }
}

# leaf nets of lite_clk
set lite_sinks {}
foreach pin [all_registers -clock lite_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        dict set lite_sinks [$net getName] $net
    }
}
if {![dict size $lite_sinks]} { error "patch: no leaf net of lite_clk found" }

# scan chains of the base (chain, stage, instance, inverted)
set chain_rows [read_table $::env(CHAINS)]
set chain_header [lindex $chain_rows 0]
set chain_rows [lrange $chain_rows 1 end]

# clock and scan of each new flop
foreach row $plan {
    if {[lindex $row 0] ne "flop"} continue
    set id [lindex $row 1]
    set inst [dict get $patch_inst $id]
    set place [place_of $inst]

    # clock from the nearest leaf net
    set best ""
    dict for {name net} $lite_sinks {
        set d [distance $place [net_place $net]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    reconnect [$inst findITerm CLK] $best
    puts [format "patch: flop %s clocked from %s, whose buffer is %.1f um away" [$inst getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]

    # The flop is stitched ahead of the nearest flop of the chains and takes over its scan enable and
    # scan input.
    set best ""
    foreach chain_row $chain_rows {
        set next [find_inst [string map {\\ ""} [lindex $chain_row 2]]]
        set d [distance $place [place_of $next]]
        if {$best eq "" || $d < $best_distance} {
            set best $chain_row
            set best_distance $d
            set best_inst $next
        }
    }
    lassign $best chain stage next_name
    reconnect [$inst findITerm SE] [[$best_inst findITerm SE] getNet]
    reconnect [$inst findITerm SI] [[$best_inst findITerm SI] getNet]
    reconnect [$best_inst findITerm SI] [dict get $patch_net $id]
    puts [format "patch: flop %s stitched into chain %d ahead of stage %d (%s), %.1f um away" [$inst getName] \
        $chain $stage [$best_inst getName] [expr {$best_distance / 1000.0}]]

    # chain list with the new stage
    set rows {}
    foreach chain_row $chain_rows {
        lassign $chain_row c s name inverted
        if {$c == $chain && $s >= $stage} {
            if {$s == $stage} {
                lappend rows [list $c $s [$inst getName] [expr {$s % 2}]]
            }
            incr s
            set inverted [expr {$s % 2}]
        }
        lappend rows [list $c $s $name $inverted]
    }
    set chain_rows $rows
}

# Logic that drives nothing any more stays in place and joins the spare cells. Its inputs go to the nearest
# tie net and its output net is removed.
set new_spares {}
set removed_nets {}
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [dict exists $removed_nets $net] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
        || [string match {ICG*} [$master getName]] || [string match {fake*} [$master getName]]} {
        error "patch: [$driver getName] ([$master getName]) drives nothing after the change"
    }
    set tie [nearest_tie [place_of $driver]]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend released [$iterm getNet]
            reconnect $iterm $tie
        } elseif {[$iterm isOutputSignal]} {
            touch [$iterm getNet]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
            $driver setDoNotTouch $held
        }
    }
    dict unset touched [$net getName]
    dict set removed_nets $net 1
    odb::dbNet_destroy $net
    dict set new_spares [$driver getName] [$tie getName]
    puts "patch: [$driver getName] ([$master getName]) drives nothing now; its inputs are tied to [$tie getName]"
}

# only the nets whose connections changed are routed again
set routed {}
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend routed $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [llength $routed] nets to route again"

global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $::env(STAGE)_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(STAGE).odb
write_def $::env(STAGE).def

# nets routed again
set handle [open $::env(STAGE)_nets.txt w]
puts $handle [join [lsort $routed] \n]
close $handle

# scan chains with the new flops
set handle [open $::env(STAGE)_chains.tsv w]
puts $handle [join $chain_header \t]
foreach row $chain_rows {
    puts $handle [join $row \t]
}
close $handle

# every spare, used, free or new
set handle [open $::env(STAGE)_spares.tsv w]
puts $handle "instance\tcell\tx_um\ty_um\tstate\tuse"
foreach row $spare_rows {
    lassign $row group name cell
    if {[string match TIELO* $cell]} continue
    lassign [place_of [find_inst $name]] x y
    if {[dict exists $chosen_spares $name]} {
        set id [dict get $chosen_spares $name]
        set use [lsearch -inline -index 1 $plan $id]
        set state "used"
        set use [join [lrange $use 3 end] " "]
    } else {
        set state "free"
        set use ""
    }
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $cell [expr {$x / 1000.0}] [expr {$y / 1000.0}] $state $use]
}
dict for {name tie} $new_spares {
    set inst [find_inst $name]
    lassign [place_of $inst] x y
    puts $handle [format "%s\t%s\t%.3f\t%.3f\tnew\tinputs on %s" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $tie]
}
close $handle
puts "patch: [dict size $chosen_spares] spare cells used, [dict size $new_spares] cells left without loads become spare"

# timing of the patched layout on its extracted routes
define_process_corner -ext_model_index 0 $tech_dir/rcx.rules
extract_parasitics -ext_model_file $tech_dir/rcx.rules
write_spef $::env(STAGE).spef
foreach corner $timing_corners {
    read_spef -corner $corner $::env(STAGE).spef
}
source $flow_dir/reports.tcl
