name,figure,value
lir_pipe,bench_latency_cycles,11
lir_pipe,bench_power_from_ns,5130.4
lir_pipe,bench_power_to_ns,11744.4
lir_pipe,bench_throughput_mdps,833.3
lir_pipe,cell_area_um2,3651.24
lir_pipe,core_area_um2,13294.5
lir_pipe,die_area_um2,13827.1
lir_pipe,excepted_endpoints,1124
lir_pipe,exceptions,9
lir_pipe,hold_slack_ns,0.010306
lir_pipe,max_delays_ns,1.2
lir_pipe,period_ns,1.2
lir_pipe,power_mw,39.4884
lir_pipe,setup_slack_ns,0.001707
lir_pipe,synth_cells,21883
lir_pipe,timed_endpoints,15992
lir_pipe,wire_length_um,144957
lir_top,bench_latency_cycles,13
lir_top,bench_power_from_ns,24610.4
lir_top,bench_power_to_ns,27747.6
lir_top,bench_throughput_mdps,6666.7
lir_top,cell_area_um2,3524.09
lir_top,core_area_um2,154424
lir_top,die_area_um2,161821
lir_top,excepted_endpoints,476
lir_top,exceptions,13
lir_top,hold_slack_ns,0.009788
lir_top,max_delays_ns,6.4
lir_top,period_ns,1.2
lir_top,power_mw,327.183
lir_top,setup_slack_ns,0.064345
lir_top,synth_cells,20590
lir_top,timed_endpoints,17594
lir_top,wire_length_um,451416
