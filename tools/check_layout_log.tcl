# The layout tool only warns where a constraint names nothing or does nothing, so the log is read for that.
set handle [open [lindex $argv 0]]
set faults 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\[WARNING STA-\d+\] .* not found\.} $line]
        || [regexp {^\[WARNING STA-\d+\] .* does nothing} $line]
        || [regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.} $line]} {
        puts $line
        incr faults
    }
}
close $handle
if {$faults} {
    puts "[lindex $argv 0]: $faults constraint faults"
    exit 1
}
