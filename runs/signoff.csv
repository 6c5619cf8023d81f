name,figure,value
disp_bank,bench_read_latency,6
disp_bank,bench_strip_cycles,74.97
disp_bank,cell_area_um2,3471.45
disp_bank,core_area_um2,11557.2
disp_bank,die_area_um2,11816.1
disp_bank,excepted_endpoints,0
disp_bank,exceptions,2
disp_bank,hold_slack_ns,0.006664
disp_bank,period_ns,0.888
disp_bank,power_mw,37.7885
disp_bank,setup_slack_ns,0.001898
disp_bank,synth_cells,21087
disp_bank,timed_endpoints,15630
disp_bank,wire_length_um,200287
