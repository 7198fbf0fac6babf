source [file dirname [info script]]/settings.tcl

read_db $::env(INPUT).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

proc clip {box bounds} {
    lassign $box x0 y0 x1 y1
    lassign $bounds left bottom right top
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    list $x0 $y0 $x1 $y1
}

# Rectangles that cover the die less the open boxes: vertical slabs between the boxes' edges, each cut
# where boxes span it, and neighbouring slabs with the same cuts joined.
proc cover {die_box open} {
    lassign $die_box left bottom right top
    set edges [list $left $right]
    foreach box $open {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach box $open {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
        }
        set covered {}
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend covered [list $y $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $top} { lappend covered [list $y $top] }
        if {[llength $slabs] && [lindex $slabs end 2] == $covered} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $covered]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 covered
        foreach span $covered {
            lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
        }
    }
    return $rects
}

# monitor keep-out and corridor
set keepout_left [expr {$keepout_center_x - $keepout_size / 2}]
set keepout_right [expr {$keepout_center_x + $keepout_size / 2}]
set keepout_bottom [expr {$keepout_center_y - $keepout_size / 2}]
set keepout_top [expr {$keepout_center_y + $keepout_size / 2}]
set keepout_box [lmap value [list $keepout_left $keepout_bottom $keepout_right $keepout_top] { to_dbu $value }]
set corridor_left [expr {$keepout_center_x - $corridor_width / 2}]
set corridor_right [expr {$keepout_center_x + $corridor_width / 2}]
set corridor_box [lmap value [list $corridor_left $keepout_bottom $corridor_right $die_height] { to_dbu $value }]

# routing layers from M1 up, each with the area that the block leaves to the chip
set corridor_level [[$tech findLayer $corridor_layer] getRoutingLevel]
set metals {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > [[$tech findLayer $max_layer] getRoutingLevel]} continue
    lappend metals [$layer getName]
    if {$level < $corridor_level} {
        dict set left_open [$layer getName] [list $keepout_box]
    } elseif {$level == $corridor_level} {
        dict set left_open [$layer getName] [list $corridor_box]
    } else {
        dict set left_open [$layer getName] {}
    }
}
set open $left_open

# signal pins as the routed design has them
set pins {}
foreach pin_name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $pin_name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    lappend pins [list $pin_name [$bterm getIoType] [$bterm getSigType] $shapes]
}

# Supply pins are the M7 straps, which the chip's straps meet at the die edges. The monitor in the keep-out
# takes its supply from the chip's grid through the corridor, so the block offers no supply port there.
foreach net_name {VDD VSS} {
    set shapes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq $max_layer} {
                lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    if {![llength $shapes]} {
        error "abstract: $net_name has no strap on $max_layer"
    }
    lappend pins [list $net_name INOUT [[$block findNet $net_name] getSigType] $shapes]
}

# Every pin is kept clear of the obstructions by the spacing that its width and length ask for.
foreach pin $pins {
    foreach shape [lindex $pin 3] {
        lassign $shape layer rect
        lassign $rect x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set space [[$tech findLayer $layer] getSpacing $width $length]
        set clear [clip [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]] $die_box]
        dict lappend open $layer $clear
    }
}

# LEF abstract
set digits [expr {int(ceil(log10($dbu)))}]
proc microns {rect} {
    join [lmap value $rect { format %.*f $::digits [expr {double($value) / $::dbu}] }]
}

set lef [open $::env(VIEW).lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set name [$block getName]
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
lassign [microns [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]] width height
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"
foreach pin $pins {
    lassign $pin pin_name direction use shapes
    puts $lef "  PIN $pin_name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    set last ""
    foreach shape [lsort -index 0 $shapes] {
        lassign $shape layer rect
        if {$layer ne $last} {
            puts $lef "      LAYER $layer ;"
            set last $layer
        }
        puts $lef "        RECT [microns $rect] ;"
    }
    puts $lef "    END"
    puts $lef "  END $pin_name"
}

# Each cut layer is obstructed as the metal below it: V1 to V4 stay open over the keep-out, where M1 to M4
# are the chip's, and V5 over the corridor, where M5 is the chip's; M6 above it stays obstructed.
puts $lef "  OBS"
foreach layer $metals {
    puts $lef "    LAYER $layer ;"
    foreach rect [cover $die_box [dict get $open $layer]] {
        puts $lef "      RECT [microns $rect] ;"
    }
    set cut [[$tech findLayer $layer] getUpperLayer]
    if {$layer eq $max_layer || $cut eq "NULL" || [$cut getType] ne "CUT"} continue
    puts $lef "    LAYER [$cut getName] ;"
    foreach rect [cover $die_box [dict get $left_open $layer]] {
        puts $lef "      RECT [microns $rect] ;"
    }
}
puts $lef "  END"
puts $lef "END $name\n\nEND LIBRARY"
close $lef

# netlist with taps, fill, decaps and supply connections, for the chip's LVS
write_verilog -include_pwr_gnd $::env(VIEW)_lvs.v
