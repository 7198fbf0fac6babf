name,figure,value
zstd_decoder,bench_frame_cycles,1409
zstd_decoder,cell_area_um2,12523.1
zstd_decoder,core_area_um2,34166.2
zstd_decoder,die_area_um2,35912
zstd_decoder,excepted_endpoints,8
zstd_decoder,exceptions,7
zstd_decoder,hold_slack_ns,0.008813
zstd_decoder,max_delays_ns,3.75
zstd_decoder,period_ns,1.25
zstd_decoder,power_mw,45.4477
zstd_decoder,setup_slack_ns,0.081965
zstd_decoder,synth_cells,77449
zstd_decoder,timed_endpoints,73093
zstd_decoder,wire_length_um,557579
