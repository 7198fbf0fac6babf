name,figure,value
zstd_decoder,bench_frame_cycles,1418
zstd_decoder,cell_area_um2,12222.2
zstd_decoder,core_area_um2,34166.2
zstd_decoder,die_area_um2,35912
zstd_decoder,excepted_endpoints,8
zstd_decoder,exceptions,7
zstd_decoder,hold_slack_ns,0.007592
zstd_decoder,max_delays_ns,3.75
zstd_decoder,period_ns,1.25
zstd_decoder,power_mw,45.7084
zstd_decoder,setup_slack_ns,0.07799
zstd_decoder,synth_cells,75347
zstd_decoder,timed_endpoints,71913
zstd_decoder,wire_length_um,538892
