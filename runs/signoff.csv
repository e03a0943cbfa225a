name,figure,value
konini_bpd,bench_active_end_ns,148543
konini_bpd,bench_active_start_ns,120150
konini_bpd,bench_conflict_cycles,0
konini_bpd,bench_iteration_cycles,254
konini_bpd,bench_step_cycles,4066
konini_bpd,cell_area_um2,7345.4
konini_bpd,core_area_um2,24155.8
konini_bpd,die_area_um2,24215.5
konini_bpd,excepted_endpoints,488
konini_bpd,exceptions,14
konini_bpd,hold_slack_ns,0.011094
konini_bpd,max_delays_ns,1
konini_bpd,period_ns,1
konini_bpd,power_mw,64.2991
konini_bpd,setup_slack_ns,0.115543
konini_bpd,synth_cells,45009
konini_bpd,timed_endpoints,42758
konini_bpd,wire_length_um,399570
konini_bpd_1g1,bench_active_end_ns,148543
konini_bpd_1g1,bench_active_start_ns,120150
konini_bpd_1g1,bench_conflict_cycles,0
konini_bpd_1g1,bench_iteration_cycles,254
konini_bpd_1g1,bench_step_cycles,4066
konini_bpd_1g1,cell_area_um2,7345.4
konini_bpd_1g1,core_area_um2,24155.8
konini_bpd_1g1,die_area_um2,24215.5
konini_bpd_1g1,excepted_endpoints,488
konini_bpd_1g1,exceptions,14
konini_bpd_1g1,hold_slack_ns,0.011094
konini_bpd_1g1,max_delays_ns,0.909
konini_bpd_1g1,period_ns,0.909
konini_bpd_1g1,power_mw,70.5721
konini_bpd_1g1,setup_slack_ns,0.032623
konini_bpd_1g1,synth_cells,45009
konini_bpd_1g1,timed_endpoints,42758
konini_bpd_1g1,wire_length_um,399570
konini_bpd_eco1,bench_active_end_ns,148543
konini_bpd_eco1,bench_active_start_ns,120150
konini_bpd_eco1,bench_conflict_cycles,0
konini_bpd_eco1,bench_iteration_cycles,254
konini_bpd_eco1,bench_step_cycles,4066
konini_bpd_eco1,cell_area_um2,7312.48
konini_bpd_eco1,core_area_um2,24155.8
konini_bpd_eco1,die_area_um2,24215.5
konini_bpd_eco1,excepted_endpoints,488
konini_bpd_eco1,exceptions,14
konini_bpd_eco1,hold_slack_ns,0.011255
konini_bpd_eco1,max_delays_ns,1
konini_bpd_eco1,period_ns,1
konini_bpd_eco1,power_mw,64.2061
konini_bpd_eco1,setup_slack_ns,0.041352
konini_bpd_eco1,synth_cells,44791
konini_bpd_eco1,timed_endpoints,42750
konini_bpd_eco1,wire_length_um,379422
