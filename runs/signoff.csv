name,figure,value
tuff_fps,bench_cycles,164697
tuff_fps,bench_lane_blocks_per_cycle,2
tuff_fps,bench_output_blocks_per_cycle,1.47068
tuff_fps,bench_release_ns,133046
tuff_fps,bench_skew_blocks,920
tuff_fps,bench_window_end_ns,144354
tuff_fps,bench_window_start_ns,134354
tuff_fps,cell_area_um2,12535.1
tuff_fps,core_area_um2,61599.9
tuff_fps,die_area_um2,62743
tuff_fps,excepted_endpoints,3410
tuff_fps,exceptions,18
tuff_fps,hold_slack_ns,0.008464
tuff_fps,max_delays_ns,4.14118
tuff_fps,period_ns,0.94118
tuff_fps,power_mw,62.791
tuff_fps,setup_slack_ns,0.067373
tuff_fps,synth_cells,57946
tuff_fps,timed_endpoints,93372
tuff_fps,wire_length_um,623664
tuff_fps_eco1,bench_cycles,164697
tuff_fps_eco1,bench_lane_blocks_per_cycle,2
tuff_fps_eco1,bench_output_blocks_per_cycle,1.47068
tuff_fps_eco1,bench_release_ns,133046
tuff_fps_eco1,bench_skew_blocks,920
tuff_fps_eco1,bench_window_end_ns,144354
tuff_fps_eco1,bench_window_start_ns,134354
tuff_fps_eco1,cell_area_um2,12535.3
tuff_fps_eco1,core_area_um2,61599.9
tuff_fps_eco1,die_area_um2,62743
tuff_fps_eco1,excepted_endpoints,3410
tuff_fps_eco1,exceptions,18
tuff_fps_eco1,hold_slack_ns,0.008464
tuff_fps_eco1,max_delays_ns,4.14118
tuff_fps_eco1,period_ns,0.94118
tuff_fps_eco1,power_mw,62.7912
tuff_fps_eco1,setup_slack_ns,0.067344
tuff_fps_eco1,synth_cells,58098
tuff_fps_eco1,timed_endpoints,93372
tuff_fps_eco1,wire_length_um,623816
