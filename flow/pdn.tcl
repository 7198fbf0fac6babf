# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails follow the rows, which stop at the keep-out, so the keep-out gets nothing below M5.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0 -snap_to_grid
set m7_half [expr {$m7_pitch / 2 - $m7_width}]
for {set strap 0} {$strap < $m7_straps} {incr strap} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_half -pitch $m7_pitch \
        -offset [expr {$m7_offset + $strap * ($m7_width + $m7_gap)}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the kit's V6 spacing, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.5 -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.5 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# The core grid's M6 and M7 straps cross the macros and are joined there already. A second via array
# from this grid overlapped them and broke the V6 cut spacing.

pdngen

# feed points at both ends of every M7 strap
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set feeds [open $::env(STAGE)_feed_points.toml w]
foreach net_name {VDD VSS} {
    set points {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend points [format {["M7", %.3f, %.3f]} $x [expr {[$box yMin] / double($dbu) + 0.1}]]
            lappend points [format {["M7", %.3f, %.3f]} $x [expr {[$box yMax] / double($dbu) - 0.1}]]
        }
    }
    puts $feeds "sources.$net_name = \[[join $points {, }]\]"
}
close $feeds
