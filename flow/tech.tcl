set out_dir [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# The product's stack ends at M7. M8, V7, M9 and V8 leave the stack, and with them V9 and Pad above, which
# would otherwise land on M7. Rules of M1 to M7 and V0 to V6 stay exactly as the kit has them.
set removed {M8 M9 V7 V8 V9 Pad}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc uses_removed {lines} {
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $::removed} { return 1 }
    }
    return 0
}

# technology LEF
set kept {}
set block {}
set block_kind ""
foreach line [split [read_file $platform/lef/asap7_tech_1x_201209.lef] \n] {
    if {$block_kind eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*$" $line]} {
        set drop [expr {$block_kind eq "LAYER" ? $block_name in $removed : [uses_removed $block]}]
        if {!$drop} { lappend kept {*}$block }
        set block_kind ""
    }
}
write_file $out_dir/tech.lef [join $kept \n]

# wire and via resistance for the placer and repair
set rc {}
foreach line [split [read_file $platform/setRC.tcl] \n] {
    if {[regexp {^set_layer_rc -(?:layer|via) (\S+)} $line -> layer] && $layer in $removed} continue
    if {[string match "#*" $line]} continue
    lappend rc $line
}
write_file $out_dir/set_rc.tcl [join $rc \n]

# extraction rules
# Tables of a layer above M7, and coupling to one, are dropped. Layer counts in the rules run from M1 to Pad.
set top_level 7
set rules {}
set keep 1
foreach line [split [read_file $platform/rcx_patterns.rules] \n] {
    if {[regexp {^LayerCount} $line]} {
        lappend rules "LayerCount $top_level"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+\S+(.*)$} $line -> level rest]} {
        set keep [expr {$level <= $top_level}]
        foreach other [regexp -all -inline {\d+} $rest] {
            if {$other > $top_level} { set keep 0 }
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set keep 1
    }
    if {$keep} { lappend rules $line }
}
write_file $out_dir/rcx.rules [join $rules \n]

# GDS layers
set map {}
set lyt [read_file $platform/KLayout/asap7.lyt]
regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> entries
foreach entry [split $entries {;}] {
    set entry [string trim $entry {'}]
    regexp {^(\S+) : (\d+)/(\d+)$} $entry -> name layer datatype
    if {[lindex [split $name .] 0] in $removed} continue
    lappend map $entry
    lappend layers "$name $layer $datatype"
}
write_file $out_dir/layers.map "[join $layers \n]\n"

# KLayout technology for the GDS merge, with the LEF paths absolute because DEF folders differ
set cells_lef [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set lef_files [join [lmap lef [list [file normalize $out_dir/tech.lef] {*}$cells_lef] { string cat "<lef-files>$lef</lef-files>" }] "\n   "]
regsub {(<lefdef>.*?<layer-map>)layer_map\(.*?\)(</layer-map>)} $lyt "\\1layer_map([join [lmap entry $map { string cat ' $entry ' }] {;}])\\2" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_files lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$platform/KLayout/</base-path>" lyt
foreach layer {V7 M8 V8 M9 V9} {
    regsub -all "\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>" $lyt {} lyt
    regsub -all "\\s*<symbols>$layer=\[^<\]*</symbols>" $lyt {} lyt
}
write_file $out_dir/asap7.lyt $lyt

# rules for the router alone
# The kit's deck keeps V1 cuts without a 5 nm M2 end cap 30 nm apart corner to corner (V1.S.3), which the
# technology LEF leaves out. The router reads the rule from this file, so that tech.lef stays the kit's less
# M8 and M9. It asks 30 nm of every pair of cuts that do not overlap in either direction, end cap or not.
write_file $out_dir/router.lef {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  LAYER LEF58_CUTCLASS STRING ;
  LAYER LEF58_SPACINGTABLE STRING ;
END PROPERTYDEFINITIONS

LAYER V1
  TYPE CUT ;
  PROPERTY LEF58_CUTCLASS "CUTCLASS V1 WIDTH 0.018 ;" ;
  PROPERTY LEF58_SPACINGTABLE "SPACINGTABLE DEFAULT 0.018 PRL 0.0 CUTCLASS V1 V1 0.030 0.018 ;" ;
END V1

END LIBRARY
}
