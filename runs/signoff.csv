name,figure,value
nprach_bank,bench_report_latency_cycles,397562
nprach_bank,cell_area_um2,1.31272e+06
nprach_bank,core_area_um2,3.98522e+06
nprach_bank,die_area_um2,4.0773e+06
nprach_bank,excepted_endpoints,200
nprach_bank,exceptions,21
nprach_bank,hold_slack_ns,0.093614
nprach_bank,max_delays_ns,8.68
nprach_bank,period_ns,8.68
nprach_bank,power_mw,62.0571
nprach_bank,setup_slack_ns,1.23349
nprach_bank,synth_cells,60961
nprach_bank,timed_endpoints,82606
nprach_bank,wire_length_um,3.85328e+06
