read_db $::env(INPUT).odb
set block [ord::get_db_block]

# every M7 strap of VDD removed, so the rail has no point where the chip feeds it
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
if {$removed == 0} {
    error "no M7 strap of VDD in $::env(INPUT).odb"
}

# written under another name first, so a failed write leaves the database as it was
write_db $::env(INPUT).planted.odb
file rename -force $::env(INPUT).planted.odb $::env(INPUT).odb
puts "$::env(INPUT).odb: $removed M7 straps of VDD removed"
