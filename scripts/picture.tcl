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
