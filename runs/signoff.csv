name,figure,value
vpk_slice,bench_mbist_cycles,1949
vpk_slice,bench_random_atomics_per_kcycle,660
vpk_slice,bench_single_lane_vectors_per_kcycle,1000
vpk_slice,bench_slice_atomics_per_kcycle,1000
vpk_slice,bench_sweep_atomics_per_kcycle,1000
vpk_slice,cell_area_um2,3547.18
vpk_slice,core_area_um2,7257.05
vpk_slice,die_area_um2,7459.59
vpk_slice,excepted_endpoints,9908
vpk_slice,exceptions,10
vpk_slice,hold_slack_ns,0.011487
vpk_slice,multicycles,19
vpk_slice,period_ns,0.952
vpk_slice,power_mw,46.8812
vpk_slice,setup_slack_ns,0.052211
vpk_slice,synth_cells,18130
vpk_slice,timed_endpoints,36342
vpk_slice,wire_length_um,145144
vpk_top,bench_mbist_cycles,1949
vpk_top,bench_random_atomics_per_kcycle,660
vpk_top,bench_single_lane_vectors_per_kcycle,1000
vpk_top,bench_slice_atomics_per_kcycle,1000
vpk_top,bench_sweep_atomics_per_kcycle,1000
vpk_top,cell_area_um2,20007.2
vpk_top,core_area_um2,99920.2
vpk_top,die_area_um2,101002
vpk_top,excepted_endpoints,48214
vpk_top,exceptions,14
vpk_top,hold_slack_ns,0.001995
vpk_top,multicycles,19
vpk_top,period_ns,0.952
vpk_top,power_mw,446.433
vpk_top,setup_slack_ns,0.011077
vpk_top,synth_cells,86028
vpk_top,timed_endpoints,170221
vpk_top,wire_length_um,1.55647e+06
