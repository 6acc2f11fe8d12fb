name,figure,value
mre_col_slice,bench_egress_copies_per_cycle,2
mre_col_slice,bench_first_copy_cycles,12
mre_col_slice,bench_idle_from_ns,41575.3
mre_col_slice,bench_idle_to_ns,43243.3
mre_col_slice,bench_load_from_ns,31747.5
mre_col_slice,bench_load_to_ns,34249.5
mre_col_slice,cell_area_um2,3302.6
mre_col_slice,core_area_um2,19791.5
mre_col_slice,die_area_um2,20423.7
mre_col_slice,excepted_endpoints,0
mre_col_slice,exceptions,2
mre_col_slice,hold_slack_ns,0.011396
mre_col_slice,period_ns,0.833
mre_col_slice,power_mw,24.4521
mre_col_slice,setup_slack_ns,0.016488
mre_col_slice,synth_cells,13618
mre_col_slice,timed_endpoints,22514
mre_col_slice,wire_length_um,184481
mre_col_top,bench_egress_copies_per_cycle,2
mre_col_top,bench_first_copy_cycles,12
mre_col_top,bench_idle_from_ns,41575.3
mre_col_top,bench_idle_to_ns,43243.3
mre_col_top,bench_load_from_ns,31747.5
mre_col_top,bench_load_to_ns,34249.5
mre_col_top,cell_area_um2,3855.37
mre_col_top,core_area_um2,22680.9
mre_col_top,die_area_um2,110225
mre_col_top,excepted_endpoints,364
mre_col_top,exceptions,22
mre_col_top,hold_slack_ns,0.010543
mre_col_top,max_delays_ns,0.833
mre_col_top,period_ns,0.833
mre_col_top,power_mw,100.879
mre_col_top,setup_slack_ns,0.010387
mre_col_top,synth_cells,13322
mre_col_top,timed_endpoints,26754
mre_col_top,wire_length_um,361686
mre_slice,bench_egress_copies_per_cycle,2
mre_slice,bench_first_copy_cycles,12
mre_slice,bench_idle_from_ns,41575.3
mre_slice,bench_idle_to_ns,43243.3
mre_slice,bench_load_from_ns,31747.5
mre_slice,bench_load_to_ns,34249.5
mre_slice,cell_area_um2,3393.15
mre_slice,core_area_um2,19843.7
mre_slice,die_area_um2,20457.7
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.011196
mre_slice,period_ns,0.833
mre_slice,power_mw,24.4675
mre_slice,setup_slack_ns,0.006664
mre_slice,synth_cells,13618
mre_slice,timed_endpoints,22514
mre_slice,wire_length_um,203247
mre_slice_eco,bench_egress_copies_per_cycle,2
mre_slice_eco,bench_first_copy_cycles,12
mre_slice_eco,bench_idle_from_ns,45920.5
mre_slice_eco,bench_idle_to_ns,47588.5
mre_slice_eco,bench_load_from_ns,33926.7
mre_slice_eco,bench_load_to_ns,36428.7
mre_slice_eco,cell_area_um2,3282.47
mre_slice_eco,core_area_um2,19843.7
mre_slice_eco,die_area_um2,20457.7
mre_slice_eco,excepted_endpoints,0
mre_slice_eco,exceptions,2
mre_slice_eco,hold_slack_ns,0.013137
mre_slice_eco,period_ns,0.833
mre_slice_eco,power_mw,25.1186
mre_slice_eco,setup_slack_ns,0.008486
mre_slice_eco,synth_cells,13410
mre_slice_eco,timed_endpoints,22175
mre_slice_eco,wire_length_um,198279
mre_top,bench_egress_copies_per_cycle,2
mre_top,bench_first_copy_cycles,12
mre_top,bench_idle_from_ns,41575.3
mre_top,bench_idle_to_ns,43243.3
mre_top,bench_load_from_ns,31747.5
mre_top,bench_load_to_ns,34249.5
mre_top,cell_area_um2,3613.38
mre_top,core_area_um2,16912.3
mre_top,die_area_um2,104636
mre_top,excepted_endpoints,364
mre_top,exceptions,22
mre_top,hold_slack_ns,0.011074
mre_top,max_delays_ns,0.833
mre_top,period_ns,0.833
mre_top,power_mw,100.816
mre_top,setup_slack_ns,0.001443
mre_top,synth_cells,13557
mre_top,timed_endpoints,26754
mre_top,wire_length_um,360357
mre_top_eco,bench_egress_copies_per_cycle,2
mre_top_eco,bench_first_copy_cycles,12
mre_top_eco,bench_idle_from_ns,45920.5
mre_top_eco,bench_idle_to_ns,47588.5
mre_top_eco,bench_load_from_ns,33926.7
mre_top_eco,bench_load_to_ns,36428.7
mre_top_eco,cell_area_um2,3596.9
mre_top_eco,core_area_um2,16912.3
mre_top_eco,die_area_um2,104636
mre_top_eco,excepted_endpoints,364
mre_top_eco,exceptions,22
mre_top_eco,hold_slack_ns,0.011596
mre_top_eco,max_delays_ns,0.833
mre_top_eco,period_ns,0.833
mre_top_eco,power_mw,103.6
mre_top_eco,setup_slack_ns,0.013489
mre_top_eco,synth_cells,13321
mre_top_eco,timed_endpoints,26758
mre_top_eco,wire_length_um,354730
mre_top_egress,bench_egress_copies_per_cycle,2
mre_top_egress,bench_first_copy_cycles,12
mre_top_egress,bench_idle_from_ns,46204.6
mre_top_egress,bench_idle_to_ns,48088.6
mre_top_egress,bench_load_from_ns,33345.4
mre_top_egress,bench_load_to_ns,36171.4
mre_top_egress,cell_area_um2,3414.37
mre_top_egress,core_area_um2,16912.3
mre_top_egress,die_area_um2,104636
mre_top_egress,excepted_endpoints,364
mre_top_egress,exceptions,22
mre_top_egress,hold_slack_ns,0.013324
mre_top_egress,max_delays_ns,0.941
mre_top_egress,period_ns,0.941
mre_top_egress,power_mw,102.228
mre_top_egress,setup_slack_ns,0.030849
mre_top_egress,synth_cells,12710
mre_top_egress,timed_endpoints,26818
mre_top_egress,wire_length_um,342754
