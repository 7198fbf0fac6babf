set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 0.32}]
set counts [dict create R 0 L 0 SL 0]
set handle [open [lindex $argv 0]]
# the flavour is the suffix of the kit's cell names, and macros and taps do not count
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]} continue
    if {[string match TAPCELL* $cell]} continue
    dict incr counts $flavour
}
close $handle
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt share: no cells in [lindex $argv 0]"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    puts "slvt share: over the limit"
    exit 1
}
