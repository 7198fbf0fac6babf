# core clock
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
set clk_setup 30
set clk_hold 8
set_clock_uncertainty -setup $clk_setup [get_clocks clk]
set_clock_uncertainty -hold $clk_hold [get_clocks clk]

# register clock
# lite_clk is clk divided by two outside the block, with rising edges aligned, so the two are timed as one
# family and get no clock groups.
create_clock -name lite_clk -period 2500 -waveform {0 1250} [get_ports lite_clk]
set lite_clk_setup 75
set lite_clk_hold 8
set_clock_uncertainty -setup $lite_clk_setup [get_clocks lite_clk]
set_clock_uncertainty -hold $lite_clk_hold [get_clocks lite_clk]

# clock pin skew allowance
# The chip may deliver lite_clk up to lite_clk_late ps after clk or up to lite_clk_early ps before it at
# the pins. Paths between the two clocks carry the allowance on top of the capture clock's uncertainty:
# a late lite_clk shortens the hold window into lite_clk and the setup window into clk.
set lite_clk_late 80
set lite_clk_early 30
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -hold [expr {$lite_clk_hold + $lite_clk_late}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -setup [expr {$lite_clk_setup + $lite_clk_early}]
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -hold [expr {$clk_hold + $lite_clk_early}]
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -setup [expr {$clk_setup + $lite_clk_late}]

# functional mode
# test_mode 0 selects the functional clocks at both clock muxes and puts the reset synchronizers in circuit.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 selects the functional data input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

# input stream
set input_stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}]
set_input_delay {*}$core_clock -max 560 $input_stream_in
set_input_delay {*}$core_clock -min 0 $input_stream_in
set_output_delay {*}$core_clock -max 560 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# output stream
set output_stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_clock -max 500 $output_stream_out
set_output_delay {*}$core_clock -min 0 $output_stream_out
set_input_delay {*}$core_clock -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# register port and interrupt
set register_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$lite_clock -max 1250 $register_in
set_input_delay {*}$lite_clock -min 0 $register_in
set_output_delay {*}$lite_clock -max 1250 $register_out
set_output_delay {*}$lite_clock -min 0 $register_out

# scan ports
# The chains carry nothing in this mode, but the chain ends are given half a core cycle so that no endpoint
# is left untimed.
set_input_delay {*}$core_clock -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous to their clocks and reach only the first stage of their synchronizer. Each
# pin is given an arrival at its clock's edge so that the stage's D pin is timed, is bounded by one period
# of its own clock and has no hold check.
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock [get_clocks lite_clk] [get_ports lite_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
