name,figure,value
zstd_decoder,bench_frame_cycles,1443
zstd_decoder,cell_area_um2,11589.6
zstd_decoder,core_area_um2,34166.2
zstd_decoder,die_area_um2,35912
zstd_decoder,excepted_endpoints,8
zstd_decoder,exceptions,7
zstd_decoder,hold_slack_ns,0.009741
zstd_decoder,max_delays_ns,3.75
zstd_decoder,period_ns,1.25
zstd_decoder,power_mw,44.4244
zstd_decoder,setup_slack_ns,0.081038
zstd_decoder,synth_cells,71062
zstd_decoder,timed_endpoints,67521
zstd_decoder,wire_length_um,512894
