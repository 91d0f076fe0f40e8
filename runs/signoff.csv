name,figure,value
tuff_fps,bench_cycles,313368
tuff_fps,bench_lane_blocks_per_cycle,2
tuff_fps,bench_output_blocks_per_cycle,1.25024
tuff_fps,bench_release_ns,133045
tuff_fps,bench_skew_blocks,920
tuff_fps,bench_window_end_ns,144354
tuff_fps,bench_window_start_ns,134354
tuff_fps,cell_area_um2,13233.6
tuff_fps,core_area_um2,61599.9
tuff_fps,die_area_um2,62743
tuff_fps,excepted_endpoints,3410
tuff_fps,exceptions,18
tuff_fps,hold_slack_ns,0.007014
tuff_fps,max_delays_ns,4
tuff_fps,period_ns,0.8
tuff_fps,power_mw,74.3094
tuff_fps,setup_slack_ns,0.038465
tuff_fps,synth_cells,59535
tuff_fps,timed_endpoints,95612
tuff_fps,wire_length_um,637679
