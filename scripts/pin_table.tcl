if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/pin_table.tcl ROUTED.def"
    exit 2
}
set def_file [lindex $argv 0]

proc fail {message} {
    puts stderr "pin_table: $message"
    exit 1
}

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

if {![file readable $def_file]} {
    fail "cannot read $def_file"
}

# header, pins, blockages and special nets
# Statements of the PINS section span several lines and end with a semicolon. The NETS section, which is
# most of the file, is not read.
set dbu ""
set die {}
set section ""
set pins {}
set blockages {}
set straps {}
set statement ""
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {$section eq ""} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
        regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
        if {[info exists x1]} { set die [list $x0 $y0 $x1 $y1] }
        if {[regexp {^(PINS|BLOCKAGES|SPECIALNETS) } $line -> section]} continue
        if {[regexp {^NETS } $line]} break
        continue
    }
    if {[regexp "^END $section" $line]} {
        set section ""
        continue
    }
    switch -- $section {
        PINS {
            append statement " $line"
            if {![string match {*;} [string trimright $line]]} continue
            lappend pins $statement
            set statement ""
        }
        BLOCKAGES {
            if {[regexp {LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer bx0 by0 bx1 by1]} {
                lappend blockages [list $layer $bx0 $by0 $bx1 $by1]
            } elseif {[regexp {PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> bx0 by0 bx1 by1]} {
                lappend blockages [list PLACEMENT $bx0 $by0 $bx1 $by1]
            }
        }
        SPECIALNETS {
            regexp {^\s*- (\S+)} $line -> net
            if {[regexp {(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line \
                    -> layer width sx0 sy0 sx1 sy1]} {
                if {$sx1 eq "*"} { set sx1 $sx0 }
                if {$sy1 eq "*"} { set sy1 $sy0 }
                lappend straps [list $net $layer $width $sx0 $sy0 $sx1 $sy1]
            }
        }
    }
}
close $handle

if {$dbu eq "" || [llength $die] != 4} {
    fail "no UNITS or DIEAREA in $def_file"
}
if {[llength $pins] == 0} {
    fail "no PINS section in $def_file"
}
lassign $die die_left die_bottom die_right die_top

# signal pins: edge, layer, centre and size
set signals {}
set sizes {}
foreach statement $pins {
    if {![regexp {^\s*- (\S+)} $statement -> name]} {
        fail "unparsed pin: [string range $statement 0 80]"
    }
    if {[regexp {\+ USE (POWER|GROUND)} $statement]} continue
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    if {[llength $shapes] != 6} {
        fail "pin $name has [expr {[llength $shapes] / 6}] shapes, one expected"
    }
    lassign $shapes -> layer rx0 ry0 rx1 ry1
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> px py orientation]} {
        fail "pin $name is not placed"
    }
    # every pin of the flow is placed unrotated, and a rotated one would need its shape turned
    if {$orientation ne "N"} {
        fail "pin $name has orientation $orientation, only N is read"
    }
    set x0 [expr {$px + $rx0}]
    set x1 [expr {$px + $rx1}]
    set y0 [expr {$py + $ry0}]
    set y1 [expr {$py + $ry1}]
    if {$x0 == $die_left} {
        set side west
        set position [expr {($y0 + $y1) / 2.0}]
    } elseif {$x1 == $die_right} {
        set side east
        set position [expr {($y0 + $y1) / 2.0}]
    } elseif {$y0 == $die_bottom} {
        set side south
        set position [expr {($x0 + $x1) / 2.0}]
    } elseif {$y1 == $die_top} {
        set side north
        set position [expr {($x0 + $x1) / 2.0}]
    } else {
        fail "pin $name does not touch the die edge"
    }
    dict set sizes "[microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um on $layer" 1
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend signals $bus [list $index $side $layer $position]
    } else {
        dict lappend signals $name [list "" $side $layer $position]
    }
}

# one row for each single pin and each bus
# A bus must lie on one edge and one layer. It is given as runs of its own bits, split wherever pins of
# other ports sit between two of its bits, with the smallest step between neighbours as its pitch.
set occupied {}
dict for {name members} $signals {
    foreach member $members {
        lappend occupied [list [lindex $member 1] [lindex $member 3] $name]
    }
}
set rows {}
dict for {name members} $signals {
    set sides [lsort -unique [lmap member $members { lindex $member 1 }]]
    set layers [lsort -unique [lmap member $members { lindex $member 2 }]]
    if {[llength $sides] != 1 || [llength $layers] != 1} {
        fail "$name spans edges $sides and layers $layers"
    }
    set side [lindex $sides 0]
    set axis [expr {$side in {west east} ? "y" : "x"}]
    set ordered [lsort -real -index 3 $members]
    set low [lindex $ordered 0 3]
    if {[llength $members] == 1 && [lindex $members 0 0] eq ""} {
        lappend rows [list $side $low "``$name``" $side [lindex $layers 0] "$axis [microns $low]" "" ""]
        continue
    }
    set indexes [lsort -integer [lmap member $members { lindex $member 0 }]]
    if {[llength $indexes] != [lindex $indexes end] - [lindex $indexes 0] + 1} {
        fail "$name has gaps in its indexes"
    }

    set runs {}
    set run [list [lindex $ordered 0 3]]
    set pitch ""
    foreach member [lrange $ordered 1 end] {
        set position [lindex $member 3]
        set step [expr {$position - [lindex $run end]}]
        if {$pitch eq "" || $step < $pitch} { set pitch $step }
        set foreign 0
        foreach entry $occupied {
            lassign $entry other_side other_position other_name
            if {$other_name ne $name && $other_side eq $side && $other_position > [lindex $run end]
                    && $other_position < $position} {
                set foreign 1
                break
            }
        }
        if {$foreign} {
            lappend runs $run
            set run {}
        }
        lappend run $position
    }
    lappend runs $run
    # runs of one length at one step, as where a bus is interleaved with another, are given as groups
    set lengths [lsort -unique [lmap run $runs { llength $run }]]
    set steps [lsort -unique [lmap this [lrange $runs 0 end-1] next [lrange $runs 1 end] {
        expr {[lindex $next 0] - [lindex $this 0]}
    }]]
    if {[llength $runs] == 1} {
        set span "$axis [microns [lindex $run 0]] to [microns [lindex $run end]]"
    } elseif {[llength $lengths] == 1 && [llength $steps] == 1} {
        set group [expr {[lindex $lengths 0] == 1 ? "one bit" : "groups of [lindex $lengths 0] bits"}]
        set span "$axis [microns [lindex $runs 0 0]] to [microns [lindex $runs end end]], $group every [microns [lindex $steps 0]] um"
    } else {
        set span "$axis [join [lmap run $runs {
            if {[llength $run] == 1} {
                string cat [microns [lindex $run 0]] " (1 bit)"
            } else {
                string cat [microns [lindex $run 0]] " to " [microns [lindex $run end]] " ([llength $run] bits)"
            }
        }] {, }]"
    }

    set by_position [lmap member $ordered { lindex $member 0 }]
    if {$by_position eq $indexes} {
        set order rising
    } elseif {$by_position eq [lreverse $indexes]} {
        set order falling
    } else {
        set order mixed
    }
    set label "``$name\[[lindex $indexes end]:[lindex $indexes 0]\]``"
    lappend rows [list $side $low $label $side [lindex $layers 0] $span [microns $pitch] $order]
}

# supply straps
proc strap_box {strap} {
    lassign $strap net layer width x0 y0 x1 y1
    set half [expr {$width / 2}]
    if {$x0 == $x1} {
        return [list [expr {$x0 - $half}] [tcl::mathfunc::min $y0 $y1] [expr {$x0 + $half}] [tcl::mathfunc::max $y0 $y1]]
    }
    return [list [tcl::mathfunc::min $x0 $x1] [expr {$y0 - $half}] [tcl::mathfunc::max $x0 $x1] [expr {$y0 + $half}]]
}

# the keep-out is the placement blockage, the corridor the M5 blockage that rises from it to the north edge
set keepout {}
set corridor {}
foreach blockage $blockages {
    if {[lindex $blockage 0] eq "PLACEMENT"} { set keepout [lrange $blockage 1 end] }
}
if {[llength $keepout] != 4} {
    fail "no placement blockage for the keep-out in $def_file"
}
lassign $keepout keep_left keep_bottom keep_right keep_top
foreach blockage $blockages {
    lassign $blockage layer bx0 by0 bx1 by1
    if {$layer eq "M5" && $bx0 >= $keep_left && $bx1 <= $keep_right && $by0 <= $keep_bottom && $by1 >= $die_top} {
        set corridor [list $bx0 $by0 $bx1 $by1]
    }
}
if {[llength $corridor] != 4} {
    fail "no routing blockage on M5 from the keep-out to the north edge in $def_file"
}
lassign $corridor corridor_left corridor_bottom corridor_right corridor_top

# M7 straps of each rail, drawn as groups of parallel wires
set m7 {}
foreach strap $straps {
    lassign $strap net layer width x0 y0 x1 y1
    if {$layer ne "M7"} continue
    if {$x0 != $x1} {
        fail "$net has a horizontal strap on M7"
    }
    dict lappend m7 $net [list $x0 $width [tcl::mathfunc::min $y0 $y1] [tcl::mathfunc::max $y0 $y1]]
}
foreach net {VDD VSS} {
    if {![dict exists $m7 $net]} {
        fail "no $net strap on M7 in $def_file"
    }
}

proc describe_straps {net entries} {
    set entries [lsort -integer -index 0 $entries]
    set widths [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    set bottoms [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
    set tops [lsort -unique [lmap entry $entries { lindex $entry 3 }]]
    set centres [lmap entry $entries { lindex $entry 0 }]

    # neighbours closer than three widths belong to one group
    set groups {}
    set group [list [lindex $centres 0]]
    foreach x [lrange $centres 1 end] {
        if {$x - [lindex $group end] < 3 * [lindex $widths end]} {
            lappend group $x
        } else {
            lappend groups $group
            set group [list $x]
        }
    }
    lappend groups $group

    set offsets [lmap x [lindex $groups 0] { expr {$x - [lindex $groups 0 0]} }]
    set pitch [expr {[llength $groups] > 1 ? [lindex $groups 1 0] - [lindex $groups 0 0] : 0}]
    set regular 1
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set first [lindex $groups $i 0]
        if {[lmap x [lindex $groups $i] { expr {$x - $first} }] ne $offsets} { set regular 0 }
        if {$first != [lindex $groups 0 0] + $i * $pitch} { set regular 0 }
    }
    if {$regular && [llength $groups] > 1} {
        set placement "[llength $groups] groups of [llength $offsets], at\
            [join [lmap x [lindex $groups 0] { microns $x }] ", "] and every [microns $pitch] up to\
            [join [lmap x [lindex $groups end] { microns $x }] ", "]"
    } else {
        set placement [join [lmap x $centres { microns $x }] ", "]
    }
    list $net [llength $centres] [join [lmap width $widths { microns $width }] ", "] $placement \
        "[join [lmap y $bottoms { microns $y }] ", "] and [join [lmap y $tops { microns $y }] ", "]"
}

# M5 straps of the core grid where they cross the keep-out
set pieces {}
foreach strap $straps {
    lassign $strap net layer width x0 y0 x1 y1
    if {$layer ne "M5" || $width == 0} continue
    lassign [strap_box $strap] sx0 sy0 sx1 sy1
    if {$sx0 >= $keep_left && $sx1 <= $keep_right && $sy0 <= $keep_bottom && $sy1 >= $keep_top} {
        if {$sx0 < $corridor_right && $sx1 > $corridor_left} {
            fail "$net strap at x [microns $x0] lies in the corridor"
        }
        lappend pieces [list $x0 $net $width]
    }
}
if {[llength $pieces] == 0} {
    fail "no M5 strap crosses the keep-out in $def_file"
}
set pieces [lsort -integer -index 0 $pieces]
set west_clear ""
set east_clear ""
foreach piece $pieces {
    lassign $piece x net width
    set half [expr {$width / 2}]
    if {$x + $half <= $corridor_left} { set west_clear [expr {$corridor_left - $x - $half}] }
    if {$x - $half >= $corridor_right && $east_clear eq ""} { set east_clear [expr {$x - $half - $corridor_right}] }
}
if {$west_clear eq "" || $east_clear eq ""} {
    fail "the corridor has no M5 strap on one of its sides over the keep-out"
}

# reStructuredText
proc table {title header rows} {
    puts ".. list-table:: $title"
    puts "   :header-rows: 1"
    puts ""
    foreach row [linsert $rows 0 $header] {
        set mark "*"
        foreach cell $row {
            puts [string trimright "   $mark - $cell"]
            set mark " "
        }
    }
    puts ""
}

puts "The tables below are generated from the routed layout by ``make pin-table``, which runs"
puts "``tclsh scripts/pin_table.tcl`` on its DEF, and they are not edited by hand. Positions are"
puts "pin and strap centres in um from the lower left corner of the die, along the pin's edge."
puts "Every signal pin is a rectangle at the die edge of [join [lsort -index end [dict keys $sizes]] { or }]"
puts "(width x height)."
puts "The bit order of a bus is rising when the index grows with the position, falling when it shrinks,"
puts "and mixed otherwise, in which case each bit's position is given by the LEF abstract."
puts ""

set rows [lsort -command {apply {{a b} {
    set order {west 0 east 1 south 2 north 3}
    set by_side [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$by_side != 0} { return $by_side }
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}
}}} $rows]
table "Signal pins" {Ports Edge Layer "Position (um)" "Pitch (um)" "Bit order"} [lmap row $rows { lrange $row 2 end }]

table "Supply straps on M7, fed at both ends" {Net Straps "Width (um)" "Centres, x (um)" "Ends, y (um)"} \
    [list [describe_straps VDD [dict get $m7 VDD]] [describe_straps VSS [dict get $m7 VSS]]]

puts "The core grid's M5 straps that cross the keep-out (x [microns $keep_left] to [microns $keep_right],\
    y [microns $keep_bottom] to [microns $keep_top]) are listed below. They are the block's own, obstructed in\
    the abstract and offered to nothing outside it; they are listed for the corridor's clearances."
puts "The monitor corridor on M5 (x [microns $corridor_left] to [microns $corridor_right],\
    y [microns $corridor_bottom] to [microns $corridor_top]) holds none of them."
puts "The nearest strap edges are [microns $west_clear] um west and [microns $east_clear] um east of it."
puts ""
table "The block's M5 straps over the keep-out" {Net "Centre, x (um)" "Width (um)" "Over the keep-out, y (um)"} \
    [lmap piece $pieces {
        lassign $piece x net width
        list $net [microns $x] [microns $width] "[microns $keep_bottom] to [microns $keep_top]"
    }]
