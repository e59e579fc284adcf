name,figure,value
rwb_slice,bench_bist_core_cycles,5480
rwb_slice,bench_cycles,26152
rwb_slice,bench_pixels_per_kcycle,4000
rwb_slice,bench_steady_end_ns,21650
rwb_slice,bench_steady_start_ns,5266
rwb_slice,cell_area_um2,3500.45
rwb_slice,core_area_um2,16559
rwb_slice,die_area_um2,17119.6
rwb_slice,excepted_endpoints,0
rwb_slice,exceptions,4
rwb_slice,hold_slack_ns,0.004613
rwb_slice,period_ns,1
rwb_slice,power_mw,34.9369
rwb_slice,setup_slack_ns,0.141043
rwb_slice,synth_cells,20605
rwb_slice,timed_endpoints,51021
rwb_slice,wire_length_um,234077
