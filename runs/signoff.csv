name,figure,value
che_branch,bench_idle_end_ns,361905
che_branch,bench_idle_start_ns,341905
che_branch,bench_latency_cycles,25
che_branch,bench_load_end_ns,340905
che_branch,bench_load_start_ns,204815
che_branch,bench_symbol_cycles,6817
che_branch,cell_area_um2,325541
che_branch,core_area_um2,1.41472e+06
che_branch,die_area_um2,1.43332e+06
che_branch,excepted_endpoints,0
che_branch,exceptions,2
che_branch,hold_slack_ns,0.134318
che_branch,period_ns,10
che_branch,power_mw,19.7984
che_branch,setup_slack_ns,1.64692
che_branch,synth_cells,14041
che_branch,timed_endpoints,18616
che_branch,wire_length_um,1.05155e+06
che_top,bench_idle_end_ns,361905
che_top,bench_idle_start_ns,341905
che_top,bench_latency_cycles,25
che_top,bench_load_end_ns,340905
che_top,bench_load_start_ns,204815
che_top,bench_symbol_cycles,6817
che_top,cell_area_um2,289315
che_top,core_area_um2,480105
che_top,die_area_um2,6.38873e+06
che_top,excepted_endpoints,4002
che_top,exceptions,7
che_top,hold_slack_ns,0.058076
che_top,max_delays_ns,24
che_top,period_ns,10
che_top,power_mw,100.117
che_top,setup_slack_ns,1.16857
che_top,synth_cells,16571
che_top,timed_endpoints,12390
che_top,wire_length_um,1.41937e+06
che_top_eco,bench_idle_end_ns,361905
che_top_eco,bench_idle_start_ns,341905
che_top_eco,bench_latency_cycles,25
che_top_eco,bench_load_end_ns,340905
che_top_eco,bench_load_start_ns,204815
che_top_eco,bench_symbol_cycles,6817
che_top_eco,cell_area_um2,296391
che_top_eco,core_area_um2,480105
che_top_eco,die_area_um2,6.38873e+06
che_top_eco,excepted_endpoints,4186
che_top_eco,exceptions,7
che_top_eco,hold_slack_ns,0.070641
che_top_eco,max_delays_ns,24
che_top_eco,period_ns,10
che_top_eco,power_mw,100.821
che_top_eco,setup_slack_ns,1.02053
che_top_eco,synth_cells,16811
che_top_eco,timed_endpoints,12942
che_top_eco,wire_length_um,1.46307e+06
