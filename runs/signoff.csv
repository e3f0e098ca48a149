name,figure,value
mdf_lookup,bench_copy_rate_gcps,4.2508
mdf_lookup,bench_first_copy_cycles,15
mdf_lookup,cell_area_um2,1347.16
mdf_lookup,core_area_um2,7919.91
mdf_lookup,die_area_um2,8020.17
mdf_lookup,excepted_endpoints,0
mdf_lookup,exceptions,2
mdf_lookup,hold_slack_ns,0.006727
mdf_lookup,period_ns,0.941
mdf_lookup,power_mw,28.9045
mdf_lookup,setup_slack_ns,0.122452
mdf_lookup,synth_cells,7189
mdf_lookup,timed_endpoints,8623
mdf_lookup,wire_length_um,78675.3
mdf_slice,bench_copy_rate_gcps,4.2508
mdf_slice,bench_first_copy_cycles,15
mdf_slice,cell_area_um2,3032.54
mdf_slice,core_area_um2,9334.29
mdf_slice,die_area_um2,9434.66
mdf_slice,excepted_endpoints,0
mdf_slice,exceptions,2
mdf_slice,hold_slack_ns,0.006491
mdf_slice,period_ns,0.941
mdf_slice,power_mw,17.7839
mdf_slice,setup_slack_ns,0.011836
mdf_slice,synth_cells,16143
mdf_slice,timed_endpoints,19095
mdf_slice,wire_length_um,149748
mdf_top,bench_copy_rate_gcps,4.2508
mdf_top,bench_first_copy_cycles,15
mdf_top,cell_area_um2,1084.74
mdf_top,core_area_um2,78263.1
mdf_top,die_area_um2,78634
mdf_top,excepted_endpoints,8
mdf_top,exceptions,6
mdf_top,hold_slack_ns,0.010789
mdf_top,max_delays_ns,0.941
mdf_top,period_ns,0.941
mdf_top,power_mw,102.862
mdf_top,setup_slack_ns,0.044307
mdf_top,synth_cells,3397
mdf_top,timed_endpoints,8020
mdf_top,wire_length_um,149696
