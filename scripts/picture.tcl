source [file dirname [info script]]/views.tcl

# cells, macros and the keep-out, without the upper supply layers that would cover them
save_image -resolution 0.1 -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} $::env(IMAGE)
