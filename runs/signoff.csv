name,figure,value
che_branch,bench_idle_end_ns,361905
che_branch,bench_idle_start_ns,341905
che_branch,bench_latency_cycles,25
che_branch,bench_load_end_ns,340905
che_branch,bench_load_start_ns,204815
che_branch,bench_symbol_cycles,6817
che_branch,cell_area_um2,338714
che_branch,core_area_um2,1.41472e+06
che_branch,die_area_um2,1.43332e+06
che_branch,excepted_endpoints,0
che_branch,exceptions,2
che_branch,hold_slack_ns,0.136955
che_branch,period_ns,10
che_branch,power_mw,15.952
che_branch,setup_slack_ns,1.02021
che_branch,synth_cells,14401
che_branch,timed_endpoints,18696
che_branch,wire_length_um,1.10518e+06
che_top,bench_idle_end_ns,361905
che_top,bench_idle_start_ns,341905
che_top,bench_latency_cycles,25
che_top,bench_load_end_ns,340905
che_top,bench_load_start_ns,204815
che_top,bench_symbol_cycles,6817
che_top,cell_area_um2,302522
che_top,core_area_um2,480105
che_top,die_area_um2,6.38873e+06
che_top,excepted_endpoints,4190
che_top,exceptions,7
che_top,hold_slack_ns,0.077184
che_top,max_delays_ns,24
che_top,period_ns,10
che_top,power_mw,85.6387
che_top,setup_slack_ns,2.13505
che_top,synth_cells,16730
che_top,timed_endpoints,12954
che_top,wire_length_um,1.47144e+06
che_top_eco,bench_idle_end_ns,361905
che_top_eco,bench_idle_start_ns,341905
che_top_eco,bench_latency_cycles,25
che_top_eco,bench_load_end_ns,340905
che_top_eco,bench_load_start_ns,204815
che_top_eco,bench_symbol_cycles,6817
che_top_eco,cell_area_um2,300579
che_top_eco,core_area_um2,480105
che_top_eco,die_area_um2,6.38873e+06
che_top_eco,excepted_endpoints,4190
che_top_eco,exceptions,7
che_top_eco,hold_slack_ns,0.079666
che_top_eco,max_delays_ns,24
che_top_eco,period_ns,10
che_top_eco,power_mw,101.229
che_top_eco,setup_slack_ns,1.52962
che_top_eco,synth_cells,16743
che_top_eco,timed_endpoints,12954
che_top_eco,wire_length_um,1.45446e+06
