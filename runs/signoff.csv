name,figure,value
fde_bank,bench_cycles_per_sample,2
fde_bank,bench_latency_cycles,3456
fde_bank,cell_area_um2,672594
fde_bank,core_area_um2,1.38667e+06
fde_bank,die_area_um2,1.40718e+06
fde_bank,excepted_endpoints,80
fde_bank,exceptions,10
fde_bank,hold_slack_ns,0.063159
fde_bank,max_delays_ns,6.516
fde_bank,period_ns,6.516
fde_bank,power_mw,61.4983
fde_bank,setup_slack_ns,0.080341
fde_bank,synth_cells,30889
fde_bank,timed_endpoints,20408
fde_bank,wire_length_um,1.98744e+06
fde_top,bench_cycles_per_sample,2
fde_top,bench_latency_cycles,3456
fde_top,cell_area_um2,627314
fde_top,core_area_um2,7.6675e+06
fde_top,die_area_um2,7.71481e+06
fde_top,die_aspect,1.4001
fde_top,excepted_endpoints,82
fde_top,exceptions,14
fde_top,hold_slack_ns,0.064896
fde_top,max_delays_ns,6.516
fde_top,period_ns,6.516
fde_top,power_mw,357.833
fde_top,setup_slack_ns,0.192851
fde_top,synth_cells,40145
fde_top,timed_endpoints,13171
fde_top,wire_length_um,2.04161e+06
