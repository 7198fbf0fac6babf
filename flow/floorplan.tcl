source [file dirname [info script]]/setup.tcl

# physical views
read_lef $tech_dir/tech.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design zstd_decoder
read_sdc $::env(SDC)
source $tech_dir/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die, core and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# whole rows and sites pull the core's top edge in
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# routing tracks, on the kit's pitches
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# macros
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# edges of a placed macro in um; neighbours back to back keep one site apart, so that snapping can't overlap them
proc macro_left {inst} {
    expr {double([[$inst getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron] - 0.054}
}
proc macro_right {inst} {
    expr {double([[$inst getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron] + 0.054}
}

# Macros go on the placement sites and on multiples of 2.16 um in y, where rows and M4 tracks meet, so
# that their M4 pins lie on tracks. A macro is then moved by whole sites, the way its pins face, until no
# M5 track crosses its pin column. With a track inside the 24 nm pins, the router reached window bank 0
# through vias at its edge, which broke the spacing to the macro's own M4 rails.
proc place_on_grid {inst x y orientation} {
    global core_margin
    set x [expr {$core_margin + 0.054 * round(($x - $core_margin) / 0.054)}]
    set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
    set width [lindex [macro_size $inst] 0]
    set step [expr {$orientation eq "MY" ? 0.054 : -0.054}]
    set pin [expr {$orientation eq "MY" ? $width - 0.012 : 0.012}]
    while {abs(fmod($x + $pin - 0.012 + 0.024, 0.048) - 0.024) < 0.0121} {
        set x [expr {$x + $step}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set keepout_left [expr {$keepout_center_x - $keepout_size / 2}]
set keepout_right [expr {$keepout_center_x + $keepout_size / 2}]
set keepout_bottom [expr {$keepout_center_y - $keepout_size / 2}]
set keepout_top [expr {$keepout_center_y + $keepout_size / 2}]

set input_buffer [find_macro fakeram_256x64 *u_input_buffer*]
lassign [macro_size $input_buffer] width height
place_on_grid $input_buffer [expr {$keepout_center_x - $width / 2}] $core_margin R0

set huffman_table0 [find_macro fakeram_256x128 *u_huffman_table0*]
set huffman_table1 [find_macro fakeram_256x128 *u_huffman_table1*]
lassign [macro_size $huffman_table1] width height
set huffman_x [expr {$keepout_left - $huffman_channel - $width}]
place_on_grid $huffman_table1 $huffman_x [expr {$core_top - $height}] MY
place_on_grid $huffman_table0 [expr {[macro_left $huffman_table1] - $width}] [expr {$core_top - $height}] R0

set literal_buffer [find_macro fakeram_256x64 *u_literal_buffer*]
lassign [macro_size $literal_buffer] width height
place_on_grid $literal_buffer [expr {$keepout_right + $huffman_channel}] [expr {$core_top - $height}] MY

# The literal length table sits back to back with the input buffer, and the match length and offset tables
# face it across the sequence decoder.
set fse_ll [find_macro fakeram_256x64 *u_fse_table_ll*]
set fse_ml [find_macro fakeram_256x64 *u_fse_table_ml*]
set fse_of [find_macro fakeram7_256x32 *u_fse_table_of*]
place_on_grid $fse_ll [macro_right $input_buffer] $core_margin MY
place_on_grid $fse_ml [expr {[macro_right $fse_ll] + $sequence_decoder_gap}] $core_margin R0
place_on_grid $fse_of [expr {[macro_right $fse_ml] + $fse_channel}] $core_margin R0

# window banks face each other across one channel
set window_bank0 [find_macro fakeregfile_128x64 *u_window_bank0*]
set window_bank1 [find_macro fakeregfile_128x64 *u_window_bank1*]
set window_x [expr {$die_width * 2 / 3 + $window_offset}]
place_on_grid $window_bank0 $window_x $core_margin MY
place_on_grid $window_bank1 [expr {[macro_right $window_bank0] + $window_channel}] $core_margin R0

# process and thermal monitor keep-out
# Rows are cut around it, so that neither cells nor M1 rails enter it, and M1 to M4 are blocked for routing.
create_blockage -region [list $keepout_left $keepout_bottom $keepout_right $keepout_top]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
        [expr {round($keepout_right * $dbu)}] [expr {round($keepout_top * $dbu)}]
}
# monitor corridor
# No routing of the block's on M5 over the corridor, which stays open in the abstract for the chip's wires
# to the monitor. The strap offset keeps the grid out of it.
set corridor_left [expr {$keepout_center_x - $corridor_width / 2}]
set corridor_right [expr {$keepout_center_x + $corridor_width / 2}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $corridor_layer] \
    [expr {round($corridor_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($corridor_right * $dbu)}] [expr {round($die_height * $dbu)}]
# Rows within one row height below or above it are cut as well, because the vias of their rails would
# otherwise stand closer to the blockage than the M3 and M4 spacing allows.
set left_dbu [expr {round($keepout_left * $dbu)}]
set right_dbu [expr {round($keepout_right * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $row_height <= round($keepout_bottom * $dbu) || [$box yMin] - $row_height >= round($keepout_top * $dbu)} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orientation [$row getOrient]
    set west_sites [expr {($left_dbu - [$box xMin]) / $site_width}]
    set east_start [expr {[$box xMin] + int(ceil(double($right_dbu - [$box xMin]) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orientation HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_width
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# pins
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend found [get_name $port] }
    }
    return $found
}
# clocks and resets in the middle of the south edge
set middle [expr {$die_width / 2}]
set pin_step 0.96
set offset -1.5
foreach name {clk rst_n lite_clk lite_rst_n} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $offset * $pin_step}] 0] -force_to_die_boundary
    set offset [expr {$offset + 1}]
}
set_io_pin_constraint -pin_names [ports_like {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {m_axis_*}] -region right:*
set_io_pin_constraint -pin_names [ports_like {s_axil_* irq}] -region bottom:4-60
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] -region bottom:[expr {$die_width - 20}]-[expr {$die_width - 4}]
# pins spread over their edges, so that the 256-bit buses do not crowd one corner
place_pins -hor_layers M4 -ver_layers M5 -min_distance 7 -min_distance_in_tracks

# scan flops
source $flow_dir/scan_swap.tcl

# power grid
source $flow_dir/pdn.tcl

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
report_design_area
