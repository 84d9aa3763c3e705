name,figure,value
nprach_bank,bench_report_latency_cycles,397563
nprach_bank,cell_area_um2,1.31028e+06
nprach_bank,core_area_um2,3.98522e+06
nprach_bank,die_area_um2,4.0773e+06
nprach_bank,excepted_endpoints,112
nprach_bank,exceptions,12
nprach_bank,hold_slack_ns,0.073598
nprach_bank,max_delays_ns,8.68
nprach_bank,period_ns,8.68
nprach_bank,power_mw,63.0167
nprach_bank,setup_slack_ns,0.991253
nprach_bank,synth_cells,60961
nprach_bank,timed_endpoints,50538
nprach_bank,wire_length_um,3.94053e+06
