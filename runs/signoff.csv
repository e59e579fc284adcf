name,figure,value
rwb_slice,bench_bist_core_cycles,5480
rwb_slice,bench_cycles,26152
rwb_slice,bench_pixels_per_kcycle,4000
rwb_slice,bench_steady_end_ns,21650
rwb_slice,bench_steady_start_ns,5266
rwb_slice,cell_area_um2,3487.22
rwb_slice,core_area_um2,16559
rwb_slice,die_area_um2,17119.6
rwb_slice,excepted_endpoints,0
rwb_slice,exceptions,4
rwb_slice,hold_slack_ns,0.004241
rwb_slice,period_ns,1
rwb_slice,power_mw,34.7602
rwb_slice,setup_slack_ns,0.143396
rwb_slice,synth_cells,20605
rwb_slice,timed_endpoints,51021
rwb_slice,wire_length_um,232263
rwb_top,bench_bist_core_cycles,5480
rwb_top,bench_cycles,26152
rwb_top,bench_pixels_per_kcycle,4000
rwb_top,bench_steady_end_ns,21710
rwb_top,bench_steady_start_ns,5326
rwb_top,cell_area_um2,7263.09
rwb_top,core_area_um2,112304
rwb_top,die_area_um2,113934
rwb_top,excepted_endpoints,2832
rwb_top,exceptions,15
rwb_top,hold_slack_ns,0.002208
rwb_top,max_delays_ns,1
rwb_top,period_ns,1
rwb_top,power_mw,175.841
rwb_top,setup_slack_ns,0.028941
rwb_top,synth_cells,34588
rwb_top,timed_endpoints,113355
rwb_top,wire_length_um,511701
