# Release 1.3 orders the scan chains by clock and place, sets the clock muxes side by side, balances the
# memory clock pins with the registers and repairs hold with delay cells. Release 1.4 taps the memories'
# clock gates in place of their clock buffers. Releases 1.3, 1.2 and 1.1 are built as they were, the base
# layers of 1.1 and 1.2 with revision 1.1.
set flow_revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : 1.5}]

# floorplan
set die_width 268.0
set die_height 134.0
set core_margin 2.16
set keepout_size 20.0
set keepout_center_x [expr {$die_width / 3.0}]
set keepout_center_y [expr {$die_height / 2.0}]
set huffman_channel 5.0
set macro_row_halo 2.16
set tap_distance 25
set sequence_decoder_gap 24.0
set fse_channel 6.0
set window_offset 24.0
set window_channel 16.0
# The chip reaches the process and thermal monitor through a corridor on M5, centred on the keep-out, from
# the keep-out's south edge to the die's north edge: the block draws nothing on M5 there, and its core M5
# straps are offset so that the corridor falls midway between two strap pairs.
set corridor_layer M5
set corridor_width 2.4

# pins
# Every bus is placed in index order at one pitch of seven tracks (M4 on the west and east edges, M5 on the
# south edge), from the start given here in um along the edge; flow/floorplan.tcl gives the order.
set pin_pitch 0.336
set west_pins_start 4.044
set east_pins_start 4.044
set lite_pins_start 30.012
set scan_pins_start 250.044

# spare cells
# A group on each point of a grid of columns by rows over the core, two rows of cells of the kinds and
# drive strengths that the design uses (the kit has no multiplexer cell: AO22 with an inverter serves),
# each row with a tie-low cell. A grid point inside a macro or the keep-out takes a group within the reach
# (um) or none.
set spare_columns 12
set spare_grid_rows 5
set spare_reach 4.0
set spare_group_rows {
    {INVx1 INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 OAI22x1}
    {AO21x1 AO22x1 AO221x1 XOR2x2 SDFHx1 SDFHx1}
}
set spare_tie_cell TIELOx1

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.168
set m5_pitch 5.4
set m5_offset 3.31
set m6_width 0.288
set m6_spacing 0.384
set m6_pitch 5.4
# A 1.5 um rail is drawn as three straps of 0.544 um, because the kit allows no M7 wire wider than 0.64 um.
set m7_width 0.544
set m7_straps 3
set m7_gap 0.16
set m7_pitch 9.984
# strap centres on M7 tracks (0.016 um plus multiples of 0.064 um from the die edge)
set m7_offset 2.016
set macro_m5_pitch 2.7

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4

# placement
set place_density 0.62
set scan_chains 8
# the lite_clk scan flops lead chain 0, and a latch open while its clock is low hands their data to clk's
set lockup_latch_cell DLLx1_ASAP7_75t_R

# clock tree, in ps
# The skew bound keeps the registers of the port paths within 30 ps of the mean, and the slew aim at the
# slow corner leaves the typical corner under the 60 ps limit at the register pins.
set clock_skew_limit 40
set clock_slew_target 50
set clock_balance_tolerance 8
set lite_delay_buffers 16
# a memory clock pin is hung on the tree net that brings it within this many ps of its registers' mean
set memory_clock_tolerance 10
set memory_clock_reach 80
# From release 1.4 each memory's clock gate drives its clock pin, so it takes the drive of release 1.3's
# memory clock buffer, and it stands this far (um) out from the memory's edge, with its delay buffers
# further out, to keep the cells that switch every cycle off the rail stubs beside the memory.
set memory_gate_cell ICGx4_ASAP7_75t_R
set memory_gate_distance 5.0
set memory_delay_distance 10.0
# Memories whose input paths had 300 ps of setup slack or more at the slow corner in release 1.3 are
# clocked this many ps ahead of their registers' mean, which covers most of the 66 ps of hold that their
# inputs need at the fast corner (50 ps in the memories' Liberty, 8 ps of uncertainty, 8 ps of margin).
set memory_clock_lead [expr {$flow_revision >= 1.4 ? {u_huffman_table0 40 u_huffman_table1 40 u_literal_buffer 40
    u_window_bank0 40 u_window_bank1 40} : {}}]
# The port budgets count from the register nearest the mean arrival of the clock's registers, so a register
# that captures an input port and is clocked later than that mean needs hold cells at its D pin at the fast
# corner. From release 1.4 the leaf buffers of the input stream's port registers (256 data and 32 keep
# flip-flops) are fed from the tree net that brings them closest to the mean at the slow corner, within
# this many ps, and no later.
set port_registers [expr {$flow_revision >= 1.4 ? {u_input_stream.beat_data u_input_stream.beat_keep} : {}}]
set port_register_tolerance 5

# timing repair, in ps
set setup_margin 30
# setup aim of the ECO on the extracted routes at the slow corner, from release 1.3 on
set eco_setup_target 70
set hold_margin [expr {$flow_revision >= 1.3 ? 8 : 12}]
# delay cells, which hold repair may use from release 1.3 on; other steps keep them barred
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 15
# from release 1.4 a delay cell drives at most this load (fF); a buffer takes a larger one
set delay_cell_load_limit 6.0
# inputs left out of hold repair in shift mode, because their setup paths into the header parser are tight
set shift_hold_excluded {s_axis_tvalid m_axis_tready}

# fill, largest first, in each threshold flavour because rows take the implant of the cells beside them
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# checks
# Until the outline is frozen, a utilization above the limit is reported and does not fail the check.
set outline_frozen 1
set utilization_target 0.53
set utilization_limit 0.60
