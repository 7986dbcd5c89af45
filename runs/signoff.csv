name,figure,value
firenzo_sfs,bench_dwell_cycles,33709
firenzo_sfs,bench_search_cycles,33569
firenzo_sfs,cell_area_um2,644858
firenzo_sfs,core_area_um2,6.40814e+06
firenzo_sfs,die_area_um2,6.46894e+06
firenzo_sfs,excepted_endpoints,612
firenzo_sfs,exceptions,13
firenzo_sfs,hold_slack_ns,0.047306
firenzo_sfs,max_delays_ns,27.1084
firenzo_sfs,period_ns,5.555
firenzo_sfs,power_mw,256.795
firenzo_sfs,setup_slack_ns,0.904438
firenzo_sfs,synth_cells,26503
firenzo_sfs,timed_endpoints,25494
firenzo_sfs,wire_length_um,2.94359e+06
firenzo_sfs-eco,bench_dwell_cycles,33717
firenzo_sfs-eco,bench_search_cycles,33577
firenzo_sfs-eco,cell_area_um2,688922
firenzo_sfs-eco,core_area_um2,6.40814e+06
firenzo_sfs-eco,die_area_um2,6.46894e+06
firenzo_sfs-eco,excepted_endpoints,612
firenzo_sfs-eco,exceptions,13
firenzo_sfs-eco,hold_slack_ns,0.051895
firenzo_sfs-eco,max_delays_ns,27.1084
firenzo_sfs-eco,period_ns,5.555
firenzo_sfs-eco,power_mw,258.024
firenzo_sfs-eco,setup_slack_ns,0.757971
firenzo_sfs-eco,synth_cells,28351
firenzo_sfs-eco,timed_endpoints,27057
firenzo_sfs-eco,wire_length_um,3.20971e+06
firenzo_sfs_200,bench_dwell_cycles,33717
firenzo_sfs_200,bench_search_cycles,33577
firenzo_sfs_200,cell_area_um2,701884
firenzo_sfs_200,core_area_um2,6.40814e+06
firenzo_sfs_200,die_area_um2,6.46894e+06
firenzo_sfs_200,excepted_endpoints,612
firenzo_sfs_200,exceptions,13
firenzo_sfs_200,hold_slack_ns,0.033232
firenzo_sfs_200,max_delays_ns,24.4
firenzo_sfs_200,period_ns,5
firenzo_sfs_200,power_mw,283.749
firenzo_sfs_200,setup_slack_ns,0.516277
firenzo_sfs_200,synth_cells,28423
firenzo_sfs_200,timed_endpoints,27057
firenzo_sfs_200,wire_length_um,3.67319e+06
firenzo_sfs_base,bench_dwell_cycles,33717
firenzo_sfs_base,bench_search_cycles,33577
firenzo_sfs_base,cell_area_um2,701697
firenzo_sfs_base,core_area_um2,6.40814e+06
firenzo_sfs_base,die_area_um2,6.46894e+06
firenzo_sfs_base,excepted_endpoints,612
firenzo_sfs_base,exceptions,13
firenzo_sfs_base,hold_slack_ns,0.061817
firenzo_sfs_base,max_delays_ns,27.1084
firenzo_sfs_base,period_ns,5.555
firenzo_sfs_base,power_mw,256.087
firenzo_sfs_base,setup_slack_ns,1.2235
firenzo_sfs_base,synth_cells,28351
firenzo_sfs_base,timed_endpoints,27201
firenzo_sfs_base,wire_length_um,3.56637e+06
firenzo_sfs_ring,bench_dwell_cycles,33717
firenzo_sfs_ring,bench_search_cycles,33577
firenzo_sfs_ring,cell_area_um2,702735
firenzo_sfs_ring,core_area_um2,6.40814e+06
firenzo_sfs_ring,die_area_um2,6.46894e+06
firenzo_sfs_ring,excepted_endpoints,628
firenzo_sfs_ring,exceptions,13
firenzo_sfs_ring,hold_slack_ns,0.088536
firenzo_sfs_ring,max_delays_ns,27.1084
firenzo_sfs_ring,period_ns,5.555
firenzo_sfs_ring,power_mw,255.969
firenzo_sfs_ring,setup_slack_ns,1.12593
firenzo_sfs_ring,synth_cells,28299
firenzo_sfs_ring,timed_endpoints,26920
firenzo_sfs_ring,wire_length_um,3.61074e+06
firenzo_sfs_threshold,bench_dwell_cycles,33717
firenzo_sfs_threshold,bench_search_cycles,33577
firenzo_sfs_threshold,cell_area_um2,701697
firenzo_sfs_threshold,core_area_um2,6.40814e+06
firenzo_sfs_threshold,die_area_um2,6.46894e+06
firenzo_sfs_threshold,excepted_endpoints,612
firenzo_sfs_threshold,exceptions,13
firenzo_sfs_threshold,hold_slack_ns,0.059093
firenzo_sfs_threshold,max_delays_ns,27.1084
firenzo_sfs_threshold,period_ns,5.555
firenzo_sfs_threshold,power_mw,256.09
firenzo_sfs_threshold,setup_slack_ns,1.22348
firenzo_sfs_threshold,synth_cells,28354
firenzo_sfs_threshold,timed_endpoints,27201
firenzo_sfs_threshold,wire_length_um,3.57215e+06
sfs_search,bench_search_cycles,33333
sfs_search,cell_area_um2,363903
sfs_search,core_area_um2,1.16158e+06
sfs_search,die_area_um2,1.17976e+06
sfs_search,excepted_endpoints,12
sfs_search,exceptions,8
sfs_search,hold_slack_ns,0.017462
sfs_search,max_delays_ns,5.555
sfs_search,period_ns,5.555
sfs_search,power_mw,60.2372
sfs_search,setup_slack_ns,0.662707
sfs_search,synth_cells,16462
sfs_search,timed_endpoints,13073
sfs_search,wire_length_um,1.26213e+06
sfs_search_200,bench_search_cycles,33333
sfs_search_200,cell_area_um2,362711
sfs_search_200,core_area_um2,1.16158e+06
sfs_search_200,die_area_um2,1.17976e+06
sfs_search_200,excepted_endpoints,12
sfs_search_200,exceptions,8
sfs_search_200,hold_slack_ns,0.016614
sfs_search_200,max_delays_ns,5
sfs_search_200,period_ns,5
sfs_search_200,power_mw,66.2914
sfs_search_200,setup_slack_ns,0.305204
sfs_search_200,synth_cells,16470
sfs_search_200,timed_endpoints,13073
sfs_search_200,wire_length_um,1.21953e+06
sfs_search_base,bench_search_cycles,33333
sfs_search_base,cell_area_um2,363036
sfs_search_base,core_area_um2,1.16158e+06
sfs_search_base,die_area_um2,1.17976e+06
sfs_search_base,excepted_endpoints,12
sfs_search_base,exceptions,8
sfs_search_base,hold_slack_ns,0.029385
sfs_search_base,max_delays_ns,5.555
sfs_search_base,period_ns,5.555
sfs_search_base,power_mw,59.8109
sfs_search_base,setup_slack_ns,0.398997
sfs_search_base,synth_cells,16451
sfs_search_base,timed_endpoints,13097
sfs_search_base,wire_length_um,1.27556e+06
