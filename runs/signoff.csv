name,figure,value
fde_bank,bench_cycles_per_sample,2
fde_bank,bench_latency_cycles,3456
fde_bank,cell_area_um2,699243
fde_bank,core_area_um2,1.4965e+06
fde_bank,die_area_um2,1.51777e+06
fde_bank,excepted_endpoints,208
fde_bank,exceptions,14
fde_bank,hold_slack_ns,0.063764
fde_bank,max_delays_ns,6.516
fde_bank,multicycles,7
fde_bank,period_ns,6.516
fde_bank,power_mw,60.7097
fde_bank,setup_slack_ns,0.11951
fde_bank,synth_cells,42000
fde_bank,timed_endpoints,17778
fde_bank,wire_length_um,1.96856e+06
fde_top,bench_cycles_per_sample,2
fde_top,bench_latency_cycles,3456
fde_top,cell_area_um2,630794
fde_top,core_area_um2,8.1193e+06
fde_top,die_area_um2,8.16798e+06
fde_top,die_aspect,1.4
fde_top,excepted_endpoints,82
fde_top,exceptions,14
fde_top,hold_slack_ns,0.03986
fde_top,max_delays_ns,6.516
fde_top,period_ns,6.516
fde_top,power_mw,362.561
fde_top,setup_slack_ns,0.124305
fde_top,synth_cells,41308
fde_top,timed_endpoints,13141
fde_top,wire_length_um,2.12838e+06
