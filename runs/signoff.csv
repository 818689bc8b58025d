name,figure,value
fde_bank,bench_cycles_per_sample,2
fde_bank,bench_latency_cycles,3456
fde_bank,cell_area_um2,726932
fde_bank,core_area_um2,1.38667e+06
fde_bank,die_area_um2,1.40718e+06
fde_bank,excepted_endpoints,82
fde_bank,exceptions,10
fde_bank,hold_slack_ns,0.062867
fde_bank,max_delays_ns,6.516
fde_bank,period_ns,6.516
fde_bank,power_mw,66.3759
fde_bank,setup_slack_ns,0.467482
fde_bank,synth_cells,32262
fde_bank,timed_endpoints,24857
fde_bank,wire_length_um,1.75853e+06
fde_top,bench_cycles_per_sample,2
fde_top,bench_latency_cycles,3456
fde_top,cell_area_um2,629199
fde_top,core_area_um2,7.6675e+06
fde_top,die_area_um2,7.71481e+06
fde_top,die_aspect,1.4001
fde_top,excepted_endpoints,86
fde_top,exceptions,14
fde_top,hold_slack_ns,0.061883
fde_top,max_delays_ns,6.516
fde_top,period_ns,6.516
fde_top,power_mw,378.809
fde_top,setup_slack_ns,0.309652
fde_top,synth_cells,38530
fde_top,timed_endpoints,13965
fde_top,wire_length_um,2.09131e+06
