source [file dirname [info script]]/views.tcl

# Cells, macros and the keep-out, without the upper supply layers that would cover them. AREA (x0 y0 x1 y1
# in um) draws part of the die; HIDE lists the layers left out (M5 M6 M7 by default).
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
