name,figure,value
disp_bank,bench_read_latency,7
disp_bank,bench_strip_cycles,75.22
disp_bank,cell_area_um2,3457.92
disp_bank,core_area_um2,11557.2
disp_bank,die_area_um2,11816.1
disp_bank,excepted_endpoints,0
disp_bank,exceptions,2
disp_bank,hold_slack_ns,0.007774
disp_bank,period_ns,0.888
disp_bank,power_mw,37.6662
disp_bank,setup_slack_ns,0.003286
disp_bank,synth_cells,21087
disp_bank,timed_endpoints,15630
disp_bank,wire_length_um,198883
disp_top,bench_read_latency,6
disp_top,bench_strip_cycles,74.97
disp_top,cell_area_um2,14470.1
disp_top,core_area_um2,197200
disp_top,die_area_um2,197200
disp_top,excepted_endpoints,414
disp_top,exceptions,17
disp_top,hold_slack_ns,-0.14815
disp_top,max_delays_ns,21.888
disp_top,period_ns,0.888
disp_top,power_mw,419.488
disp_top,setup_slack_ns,-0.467073
disp_top,synth_cells,53424
disp_top,timed_endpoints,91156
disp_top,wire_length_um,3.46095e+06
