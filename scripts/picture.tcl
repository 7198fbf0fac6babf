source [file dirname [info script]]/views.tcl

# cells, macros and the keep-out, without the upper supply layers that would cover them
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} $::env(IMAGE)
