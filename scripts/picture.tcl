source [file dirname [info script]]/views.tcl

# Cells, macros and the keep-out, without the upper supply layers that would cover them. AREA (x0 y0 x1 y1
# in um) draws part of the die; HIDE lists the layers left out (M5 M6 M7 by default).
# ONLY_NETS names a file of nets (one a line): the wiring of every other signal net is left out of the
# picture, so that a patch's wires stand out over the cells.
if {[info exists ::env(ONLY_NETS)]} {
    set handle [open $::env(ONLY_NETS)]
    set kept {}
    foreach name [split [string trim [read $handle]] \n] {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} { error "picture: no net $name" }
        dict set kept $name 1
    }
    close $handle
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $kept [$net getName]] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# NETS set to clock keeps the wiring of the clock nets alone, and set to scan that of the nets that end at
# a scan input or at the lockup latch; the supply straps are then left out too, so that every layer of
# those nets shows.
if {[info exists ::env(NETS)]} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
            continue
        }
        set keep [expr {$::env(NETS) eq "clock" && [$net getSigType] eq "CLOCK"}]
        if {$::env(NETS) eq "scan"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI" || [[$iterm getInst] getName] eq "scan_lockup")} {
                    set keep 1
                }
            }
        }
        if {!$keep && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
# MARK names a cell pattern (ICG* for the clock gates): each such instance gets a square outline of 8 um on
# M7, which then carries nothing else, since the supply pins on it are left out. M7 must not be hidden.
if {[info exists ::env(MARK)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    }
    set layer [[$block getTech] findLayer M7]
    set swire [odb::dbSWire_create [odb::dbNet_create $block picture_marks] ROUTED]
    set half [expr {4 * $dbu}]
    set width [expr {$dbu * 6 / 10}]
    set marked 0
    foreach inst [$block getInsts] {
        if {![string match $::env(MARK) [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2 - $half}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2 - $half}]
        set x1 [expr {$x0 + 2 * $half}]
        set y1 [expr {$y0 + 2 * $half}]
        foreach {a b c d} [list $x0 $y0 $x1 [expr {$y0 + $width}] $x0 [expr {$y1 - $width}] $x1 $y1 \
                              $x0 $y0 [expr {$x0 + $width}] $y1 [expr {$x1 - $width}] $y0 $x1 $y1] {
            odb::dbSBox_create $swire $layer $a $b $c $d STRIPE
        }
        incr marked
    }
    if {!$marked} { error "picture: no instance of $::env(MARK) to mark" }
    puts "picture: $marked instances of $::env(MARK) marked on M7"
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
set hidden [expr {[info exists ::env(HIDE)] ? $::env(HIDE) : {M5 M6 M7}}]
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(AREA)]} {
    lappend options -area $::env(AREA)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
