name,figure,value
nprach_bank,bench_report_latency_cycles,397563
nprach_bank,cell_area_um2,1.33075e+06
nprach_bank,core_area_um2,3.98522e+06
nprach_bank,die_area_um2,4.0773e+06
nprach_bank,excepted_endpoints,255
nprach_bank,exceptions,23
nprach_bank,hold_slack_ns,0.119527
nprach_bank,max_delays_ns,8.68
nprach_bank,period_ns,8.68
nprach_bank,power_mw,31.7494
nprach_bank,setup_slack_ns,0.959306
nprach_bank,synth_cells,58719
nprach_bank,timed_endpoints,84512
nprach_bank,wire_length_um,3.90839e+06
nprach_bank_eco1,bench_report_latency_cycles,397563
nprach_bank_eco1,cell_area_um2,1.30995e+06
nprach_bank_eco1,core_area_um2,3.98522e+06
nprach_bank_eco1,die_area_um2,4.0773e+06
nprach_bank_eco1,excepted_endpoints,249
nprach_bank_eco1,exceptions,23
nprach_bank_eco1,hold_slack_ns,0.101439
nprach_bank_eco1,max_delays_ns,8.68
nprach_bank_eco1,period_ns,8.68
nprach_bank_eco1,power_mw,31.6308
nprach_bank_eco1,setup_slack_ns,1.11777
nprach_bank_eco1,synth_cells,58380
nprach_bank_eco1,timed_endpoints,83018
nprach_bank_eco1,wire_length_um,3.86084e+06
