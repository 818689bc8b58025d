name,figure,value
fde_bank,bench_cycles_per_sample,2
fde_bank,bench_latency_cycles,3456
fde_bank,cell_area_um2,730006
fde_bank,core_area_um2,1.57318e+06
fde_bank,die_area_um2,1.59499e+06
fde_bank,excepted_endpoints,200
fde_bank,exceptions,14
fde_bank,hold_slack_ns,0.096071
fde_bank,max_delays_ns,6.516
fde_bank,multicycles,7
fde_bank,period_ns,6.516
fde_bank,power_mw,60.0352
fde_bank,setup_slack_ns,0.24365
fde_bank,synth_cells,42000
fde_bank,timed_endpoints,22946
fde_bank,wire_length_um,2.08581e+06
fde_top,bench_cycles_per_sample,2
fde_top,bench_latency_cycles,3456
fde_top,cell_area_um2,642974
fde_top,core_area_um2,8.53177e+06
fde_top,die_area_um2,8.58167e+06
fde_top,die_aspect,1.39993
fde_top,excepted_endpoints,82
fde_top,exceptions,14
fde_top,hold_slack_ns,0.085695
fde_top,max_delays_ns,6.516
fde_top,period_ns,6.516
fde_top,power_mw,358.967
fde_top,setup_slack_ns,0.204295
fde_top,synth_cells,41308
fde_top,timed_endpoints,15041
fde_top,wire_length_um,2.0232e+06
