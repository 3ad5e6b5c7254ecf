name,figure,value
tbu,bench_compressed_flush_cycles,896
tbu,bench_concurrent_quad_interval,2.091
tbu,bench_extension_flush_cycles,320
tbu,bench_flush_cycles,256
tbu,bench_full_extension_flush_cycles,256
tbu,bench_peak_end_ns,3943.9
tbu,bench_peak_start_ns,131.6
tbu,bench_quad_interval,1.993
tbu,bench_resolve_lanes,4
tbu,bench_same_pixel_quad_interval,2.095
tbu,cell_area_um2,7175.21
tbu,core_area_um2,20078.6
tbu,die_area_um2,20712.5
tbu,excepted_endpoints,936
tbu,exceptions,19
tbu,flush_lane_cycles,1024
tbu,hold_slack_ns,0.010821
tbu,max_delays_ns,0.909
tbu,period_ns,0.909
tbu,power_mw,79.9527
tbu,setup_slack_ns,0.015107
tbu,synth_cells,46748
tbu,timed_endpoints,49653
tbu,wire_length_um,378174
