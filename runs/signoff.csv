name,figure,value
sfs_search,bench_search_cycles,33333
sfs_search,cell_area_um2,362570
sfs_search,core_area_um2,1.18952e+06
sfs_search,die_area_um2,1.20799e+06
sfs_search,excepted_endpoints,12
sfs_search,exceptions,8
sfs_search,hold_slack_ns,0.01815
sfs_search,max_delays_ns,5.555
sfs_search,period_ns,5.555
sfs_search,power_mw,59.6884
sfs_search,setup_slack_ns,0.679897
sfs_search,synth_cells,16462
sfs_search,timed_endpoints,13073
sfs_search,wire_length_um,1.22141e+06
