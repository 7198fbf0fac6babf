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
# Clocks and resets sit in the middle of the south edge. Every bus is placed in index order, rising with
# the position, at one pitch (settings), so that the chip can draw its buses to the block and keep them from
# one layout to the next:
# - west, M4, from the south: s_axis_tdata byte by byte, each byte followed by its tkeep bit, then tlast,
#   tvalid and tready. The input register's bytes then sit beside their keep bits, the southern bytes near
#   the input buffer and the spill register, and the handshake near the north end, the side of the header
#   parser.
# - east, M4, from the south: m_axis_tdata, then tuser, tlast, tvalid and tready, so that the output
#   register's low bytes face the window banks and the handshake again ends the bus on the header parser's
#   side.
# - south, M5, from the west: the AXI4-Lite channels in the order AW, W, B, AR, R, each as valid, ready and
#   its fields in index order, then irq, over the register bank; the scan ports at the east end.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set west_pins {}
for {set byte 0} {$byte < 32} {incr byte} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend west_pins "s_axis_tdata\[$bit\]" }
    lappend west_pins "s_axis_tkeep\[$byte\]"
}
lappend west_pins s_axis_tlast s_axis_tvalid s_axis_tready
set east_pins [concat [bus m_axis_tdata 256] [bus m_axis_tuser 2] {m_axis_tlast m_axis_tvalid m_axis_tready}]
set lite_pins [concat s_axil_awvalid s_axil_awready [bus s_axil_awaddr 12] \
                      s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
                      s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
                      s_axil_arvalid s_axil_arready [bus s_axil_araddr 12] \
                      s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2] irq]
set scan_pins [concat scan_clk test_mode scan_en [bus scan_in 8] [bus scan_out 8]]

proc place_row {names layer edge start pitch} {
    global die_width
    set position $start
    foreach name $names {
        if {[get_ports -quiet $name] eq ""} { error "floorplan: no port $name" }
        set location [expr {$edge eq "west" ? [list 0 $position] :
                            $edge eq "east" ? [list $die_width $position] : [list $position 0]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    puts [format "pins: %d on the %s edge from %.3f to %.3f um" [llength $names] $edge $start \
        [expr {$position - $pitch}]]
}
set middle [expr {$die_width / 2}]
set offset -1.5
foreach name {clk rst_n lite_clk lite_rst_n} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $offset * 0.96}] 0] -force_to_die_boundary
    set offset [expr {$offset + 1}]
}
place_row $west_pins M4 west $west_pins_start $pin_pitch
place_row $east_pins M4 east $east_pins_start $pin_pitch
place_row $lite_pins M5 south $lite_pins_start $pin_pitch
place_row $scan_pins M5 south $scan_pins_start $pin_pitch
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins without a place: $unplaced" }

# scan flops
source $flow_dir/scan_swap.tcl

# spare cells
source $flow_dir/spare_cells.tcl

# power grid
source $flow_dir/pdn.tcl

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
report_design_area
