name,figure,value
cpe_slice,bench_bist_cycles,2628
cpe_slice,bench_cycles,54201
cpe_slice,bench_events_per_cycle,4
cpe_slice,bench_grant_latency_cycles,6
cpe_slice,bench_pool_allocs_per_cycle,1
cpe_slice,bench_pool_frees_per_cycle,1
cpe_slice,bench_slice_events_per_cycle,1
cpe_slice,cell_area_um2,2503.55
cpe_slice,core_area_um2,6426.16
cpe_slice,die_area_um2,6778.65
cpe_slice,excepted_endpoints,0
cpe_slice,exceptions,3
cpe_slice,hold_slack_ns,0.009716
cpe_slice,period_ns,1.176
cpe_slice,power_mw,25.527
cpe_slice,setup_slack_ns,0.146972
cpe_slice,synth_cells,12541
cpe_slice,timed_endpoints,25911
cpe_slice,wire_length_um,108484
cpe_slice_1g,bench_bist_cycles,2630
cpe_slice_1g,bench_cycles,57497
cpe_slice_1g,bench_events_per_cycle,4
cpe_slice_1g,bench_grant_latency_cycles,6
cpe_slice_1g,bench_pool_allocs_per_cycle,1
cpe_slice_1g,bench_pool_frees_per_cycle,1
cpe_slice_1g,bench_slice_events_per_cycle,1
cpe_slice_1g,cell_area_um2,2526.06
cpe_slice_1g,core_area_um2,6426.16
cpe_slice_1g,die_area_um2,6778.65
cpe_slice_1g,excepted_endpoints,0
cpe_slice_1g,exceptions,3
cpe_slice_1g,hold_slack_ns,0.005979
cpe_slice_1g,period_ns,1
cpe_slice_1g,power_mw,30.1628
cpe_slice_1g,setup_slack_ns,0.09556
cpe_slice_1g,synth_cells,12712
cpe_slice_1g,timed_endpoints,25923
cpe_slice_1g,wire_length_um,110995
cpe_slice_1g_spares,bench_bist_cycles,2630
cpe_slice_1g_spares,bench_cycles,57491
cpe_slice_1g_spares,bench_events_per_cycle,4
cpe_slice_1g_spares,bench_grant_latency_cycles,6
cpe_slice_1g_spares,bench_pool_allocs_per_cycle,1
cpe_slice_1g_spares,bench_pool_frees_per_cycle,1
cpe_slice_1g_spares,bench_slice_events_per_cycle,1
cpe_slice_1g_spares,cell_area_um2,2813.25
cpe_slice_1g_spares,core_area_um2,6426.16
cpe_slice_1g_spares,die_area_um2,6778.65
cpe_slice_1g_spares,excepted_endpoints,0
cpe_slice_1g_spares,exceptions,3
cpe_slice_1g_spares,hold_slack_ns,0.009037
cpe_slice_1g_spares,period_ns,1
cpe_slice_1g_spares,power_mw,30.3041
cpe_slice_1g_spares,setup_slack_ns,0.087202
cpe_slice_1g_spares,synth_cells,13512
cpe_slice_1g_spares,timed_endpoints,28695
cpe_slice_1g_spares,wire_length_um,119648
tinos_cpe,bench_bist_cycles,2628
tinos_cpe,bench_cycles,54201
tinos_cpe,bench_events_per_cycle,4
tinos_cpe,bench_grant_latency_cycles,6
tinos_cpe,bench_pool_allocs_per_cycle,1
tinos_cpe,bench_pool_frees_per_cycle,1
tinos_cpe,bench_slice_events_per_cycle,1
tinos_cpe,cell_area_um2,8895.97
tinos_cpe,core_area_um2,37126.7
tinos_cpe,die_area_um2,46621
tinos_cpe,excepted_endpoints,108
tinos_cpe,exceptions,9
tinos_cpe,hold_slack_ns,0.008556
tinos_cpe,max_delays_ns,1.176
tinos_cpe,period_ns,1.176
tinos_cpe,power_mw,159.406
tinos_cpe,setup_slack_ns,0.130357
tinos_cpe,synth_cells,41608
tinos_cpe,timed_endpoints,87389
tinos_cpe,wire_length_um,621958
tinos_cpe_1g,bench_bist_cycles,2630
tinos_cpe_1g,bench_cycles,57497
tinos_cpe_1g,bench_events_per_cycle,4
tinos_cpe_1g,bench_grant_latency_cycles,6
tinos_cpe_1g,bench_pool_allocs_per_cycle,1
tinos_cpe_1g,bench_pool_frees_per_cycle,1
tinos_cpe_1g,bench_slice_events_per_cycle,1
tinos_cpe_1g,cell_area_um2,9141.19
tinos_cpe_1g,core_area_um2,37126.7
tinos_cpe_1g,die_area_um2,46621
tinos_cpe_1g,excepted_endpoints,108
tinos_cpe_1g,exceptions,9
tinos_cpe_1g,hold_slack_ns,0.005178
tinos_cpe_1g,max_delays_ns,1
tinos_cpe_1g,period_ns,1
tinos_cpe_1g,power_mw,188.824
tinos_cpe_1g,setup_slack_ns,0.069798
tinos_cpe_1g,synth_cells,42164
tinos_cpe_1g,timed_endpoints,87539
tinos_cpe_1g,wire_length_um,628848
tinos_cpe_1g_spares,bench_bist_cycles,2630
tinos_cpe_1g_spares,bench_cycles,57491
tinos_cpe_1g_spares,bench_events_per_cycle,4
tinos_cpe_1g_spares,bench_grant_latency_cycles,6
tinos_cpe_1g_spares,bench_pool_allocs_per_cycle,1
tinos_cpe_1g_spares,bench_pool_frees_per_cycle,1
tinos_cpe_1g_spares,bench_slice_events_per_cycle,1
tinos_cpe_1g_spares,cell_area_um2,9986.72
tinos_cpe_1g_spares,core_area_um2,37126.7
tinos_cpe_1g_spares,die_area_um2,46621
tinos_cpe_1g_spares,excepted_endpoints,108
tinos_cpe_1g_spares,exceptions,9
tinos_cpe_1g_spares,hold_slack_ns,0.010625
tinos_cpe_1g_spares,max_delays_ns,1
tinos_cpe_1g_spares,period_ns,1
tinos_cpe_1g_spares,power_mw,188.768
tinos_cpe_1g_spares,setup_slack_ns,0.050468
tinos_cpe_1g_spares,synth_cells,43636
tinos_cpe_1g_spares,timed_endpoints,94345
tinos_cpe_1g_spares,wire_length_um,671069
tinos_cpe_eco,bench_bist_cycles,2628
tinos_cpe_eco,bench_cycles,57473
tinos_cpe_eco,bench_events_per_cycle,4
tinos_cpe_eco,bench_grant_latency_cycles,6
tinos_cpe_eco,bench_pool_allocs_per_cycle,1
tinos_cpe_eco,bench_pool_frees_per_cycle,1
tinos_cpe_eco,bench_slice_events_per_cycle,1
tinos_cpe_eco,cell_area_um2,8907.72
tinos_cpe_eco,core_area_um2,37126.7
tinos_cpe_eco,die_area_um2,46621
tinos_cpe_eco,excepted_endpoints,108
tinos_cpe_eco,exceptions,9
tinos_cpe_eco,hold_slack_ns,0.008556
tinos_cpe_eco,max_delays_ns,1.176
tinos_cpe_eco,period_ns,1.176
tinos_cpe_eco,power_mw,159.223
tinos_cpe_eco,setup_slack_ns,0.129959
tinos_cpe_eco,synth_cells,41710
tinos_cpe_eco,timed_endpoints,87473
tinos_cpe_eco,wire_length_um,623564
