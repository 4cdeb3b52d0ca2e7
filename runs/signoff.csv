name,figure,value
tsb,bench_merge_cycles,3
tsb,bench_merged_rows_per_cycle,1
tsb,bench_store_rows_per_cycle,1
tsb,bench_stride_1k_store_rows_per_cycle,1
tsb,bench_stride_4k_store_rows_per_cycle,1
tsb,bench_verdict_cycles,6
tsb,bench_window_end_ns,8025.1
tsb,bench_window_start_ns,1359.1
tsb,cell_area_um2,10039.4
tsb,core_area_um2,93095.6
tsb,die_area_um2,94834.5
tsb,excepted_endpoints,216
tsb,exceptions,16
tsb,hold_slack_ns,-0.026823
tsb,max_delays_ns,1
tsb,period_ns,1.111
tsb,power_mw,258.642
tsb,setup_slack_ns,-0.162858
tsb,synth_cells,39448
tsb,timed_endpoints,68646
tsb,wire_length_um,2.0456e+06
tsb_slice,bench_merge_cycles,3
tsb_slice,bench_merged_rows_per_cycle,1
tsb_slice,bench_store_rows_per_cycle,1
tsb_slice,bench_stride_1k_store_rows_per_cycle,1
tsb_slice,bench_stride_4k_store_rows_per_cycle,1
tsb_slice,bench_verdict_cycles,6
tsb_slice,bench_window_end_ns,8025.1
tsb_slice,bench_window_start_ns,1359.1
tsb_slice,cell_area_um2,4120.07
tsb_slice,core_area_um2,10967.8
tsb_slice,die_area_um2,11447.6
tsb_slice,excepted_endpoints,0
tsb_slice,exceptions,1
tsb_slice,hold_slack_ns,0.000441
tsb_slice,period_ns,1.111
tsb_slice,power_mw,35.8388
tsb_slice,setup_slack_ns,-0.036558
tsb_slice,synth_cells,23663
tsb_slice,timed_endpoints,29959
tsb_slice,wire_length_um,320768
