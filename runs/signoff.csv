name,figure,value
fpv_chain,bench_verdict_latency_cycles,314
fpv_chain,bench_words_per_cycle,1
fpv_chain,cell_area_um2,627674
fpv_chain,core_area_um2,1.20512e+06
fpv_chain,die_area_um2,1.21915e+06
fpv_chain,excepted_endpoints,9224
fpv_chain,exceptions,17
fpv_chain,hold_slack_ns,0.103657
fpv_chain,max_delays_ns,29
fpv_chain,period_ns,7.8125
fpv_chain,power_mw,45.3259
fpv_chain,setup_slack_ns,1.02137
fpv_chain,synth_cells,29508
fpv_chain,timed_endpoints,30815
fpv_chain,wire_length_um,1.49445e+06
fpv_chain_eco2,bench_verdict_latency_cycles,314
fpv_chain_eco2,bench_words_per_cycle,1
fpv_chain_eco2,cell_area_um2,627674
fpv_chain_eco2,core_area_um2,1.20512e+06
fpv_chain_eco2,die_area_um2,1.21915e+06
fpv_chain_eco2,excepted_endpoints,9226
fpv_chain_eco2,exceptions,17
fpv_chain_eco2,hold_slack_ns,0.103657
fpv_chain_eco2,max_delays_ns,29
fpv_chain_eco2,period_ns,7.8125
fpv_chain_eco2,power_mw,45.3261
fpv_chain_eco2,setup_slack_ns,1.02137
fpv_chain_eco2,synth_cells,29499
fpv_chain_eco2,timed_endpoints,30819
fpv_chain_eco2,wire_length_um,1.49517e+06
fpv_top,bench_verdict_latency_cycles,314
fpv_top,bench_words_per_cycle,1
fpv_top,cell_area_um2,324883
fpv_top,core_area_um2,6.31456e+06
fpv_top,die_area_um2,6.34928e+06
fpv_top,excepted_endpoints,3912
fpv_top,exceptions,20
fpv_top,hold_slack_ns,0.056961
fpv_top,max_delays_ns,26
fpv_top,period_ns,7.8125
fpv_top,power_mw,203.282
fpv_top,setup_slack_ns,0.686017
fpv_top,synth_cells,11490
fpv_top,timed_endpoints,16427
fpv_top,wire_length_um,2.35125e+06
fpv_top_eco2,bench_verdict_latency_cycles,314
fpv_top_eco2,bench_words_per_cycle,1
fpv_top_eco2,cell_area_um2,324883
fpv_top_eco2,core_area_um2,6.31456e+06
fpv_top_eco2,die_area_um2,6.34928e+06
fpv_top_eco2,excepted_endpoints,3912
fpv_top_eco2,exceptions,20
fpv_top_eco2,hold_slack_ns,0.056961
fpv_top_eco2,max_delays_ns,26
fpv_top_eco2,period_ns,7.8125
fpv_top_eco2,power_mw,203.283
fpv_top_eco2,setup_slack_ns,0.686017
fpv_top_eco2,synth_cells,11490
fpv_top_eco2,timed_endpoints,16427
fpv_top_eco2,wire_length_um,2.35125e+06
