name,figure,value
mre_slice,bench_egress_copies_per_cycle,2
mre_slice,bench_first_copy_cycles,12
mre_slice,bench_idle_from_ns,46405.3
mre_slice,bench_idle_to_ns,48289.3
mre_slice,bench_load_from_ns,33345.4
mre_slice,bench_load_to_ns,36171.4
mre_slice,cell_area_um2,3158.2
mre_slice,core_area_um2,19843.7
mre_slice,die_area_um2,20457.7
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.012211
mre_slice,period_ns,0.941
mre_slice,power_mw,24.9073
mre_slice,setup_slack_ns,0.046755
mre_slice,synth_cells,12999
mre_slice,timed_endpoints,22174
mre_slice,wire_length_um,197661
mre_top,bench_egress_copies_per_cycle,2
mre_top,bench_first_copy_cycles,12
mre_top,bench_idle_from_ns,46405.3
mre_top,bench_idle_to_ns,48289.3
mre_top,bench_load_from_ns,33345.4
mre_top,bench_load_to_ns,36171.4
mre_top,cell_area_um2,3340.19
mre_top,core_area_um2,16912.3
mre_top,die_area_um2,104636
mre_top,excepted_endpoints,364
mre_top,exceptions,22
mre_top,hold_slack_ns,0.011658
mre_top,max_delays_ns,0.941
mre_top,period_ns,0.941
mre_top,power_mw,102.177
mre_top,setup_slack_ns,0.016803
mre_top,synth_cells,12705
mre_top,timed_endpoints,26810
mre_top,wire_length_um,341547
