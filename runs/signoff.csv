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
tbu,cell_area_um2,7741.28
tbu,core_area_um2,20078.6
tbu,die_area_um2,20712.5
tbu,excepted_endpoints,968
tbu,exceptions,19
tbu,flush_lane_cycles,1024
tbu,hold_slack_ns,0.010546
tbu,max_delays_ns,0.909
tbu,period_ns,0.909
tbu,power_mw,81.1172
tbu,setup_slack_ns,0.017856
tbu,synth_cells,47472
tbu,timed_endpoints,49791
tbu,wire_length_um,425228
tbu_eco1,bench_compressed_flush_cycles,896
tbu_eco1,bench_concurrent_quad_interval,2.091
tbu_eco1,bench_extension_flush_cycles,320
tbu_eco1,bench_flush_cycles,256
tbu_eco1,bench_full_extension_flush_cycles,256
tbu_eco1,bench_peak_end_ns,3943.9
tbu_eco1,bench_peak_start_ns,131.6
tbu_eco1,bench_quad_interval,1.993
tbu_eco1,bench_resolve_lanes,4
tbu_eco1,bench_same_pixel_quad_interval,2.095
tbu_eco1,cell_area_um2,7185.24
tbu_eco1,core_area_um2,20078.6
tbu_eco1,die_area_um2,20712.5
tbu_eco1,excepted_endpoints,954
tbu_eco1,exceptions,19
tbu_eco1,flush_lane_cycles,1024
tbu_eco1,hold_slack_ns,0.003126
tbu_eco1,max_delays_ns,0.909
tbu_eco1,period_ns,0.909
tbu_eco1,power_mw,79.9715
tbu_eco1,setup_slack_ns,0.01558
tbu_eco1,synth_cells,47514
tbu_eco1,timed_endpoints,49719
tbu_eco1,wire_length_um,379115
