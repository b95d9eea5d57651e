name,figure,value
dgm_part,bench_latency_cycles,14
dgm_part,bench_merged_msps,1200
dgm_part,cell_area_um2,492007
dgm_part,core_area_um2,1.30421e+06
dgm_part,die_area_um2,1.31263e+06
dgm_part,excepted_endpoints,2468
dgm_part,exceptions,14
dgm_part,hold_slack_ns,0.078566
dgm_part,max_delays_ns,46.666
dgm_part,period_ns,6.666
dgm_part,power_mw,33.4006
dgm_part,setup_slack_ns,0.886538
dgm_part,synth_cells,23525
dgm_part,timed_endpoints,37420
dgm_part,wire_length_um,1.62652e+06
dgm_top,bench_latency_cycles,14
dgm_top,bench_merged_msps,1200
dgm_top,cell_area_um2,754910
dgm_top,core_area_um2,6.95484e+06
dgm_top,die_area_um2,6.98621e+06
dgm_top,excepted_endpoints,8724
dgm_top,exceptions,26
dgm_top,hold_slack_ns,0.00063
dgm_top,max_delays_ns,56.666
dgm_top,period_ns,6.666
dgm_top,power_mw,202.715
dgm_top,setup_slack_ns,0.267752
dgm_top,synth_cells,42566
dgm_top,timed_endpoints,52214
dgm_top,wire_length_um,3.78722e+06
