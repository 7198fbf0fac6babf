# scan clock
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode 1 selects scan_clk at both clock muxes and bypasses the reset synchronizers, so the reset pins
# and scan_en become ordinary inputs timed against scan_clk.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so they take twice the cells' derate
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set shift_in [get_ports {rst_n lite_rst_n scan_en scan_in[*] s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast
    m_axis_tready s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready
    s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$scan_clock -max 2500 $shift_in
set_input_delay {*}$scan_clock -min 0 $shift_in
set_output_delay {*}$scan_clock -max 2500 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
