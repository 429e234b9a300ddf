name,figure,value
fpv_chain,bench_verdict_latency_cycles,314
fpv_chain,bench_words_per_cycle,1
fpv_chain,cell_area_um2,627374
fpv_chain,core_area_um2,1.20512e+06
fpv_chain,die_area_um2,1.21915e+06
fpv_chain,excepted_endpoints,9224
fpv_chain,exceptions,17
fpv_chain,hold_slack_ns,0.074292
fpv_chain,max_delays_ns,29
fpv_chain,period_ns,7.8125
fpv_chain,power_mw,45.8636
fpv_chain,setup_slack_ns,1.06959
fpv_chain,synth_cells,29548
fpv_chain,timed_endpoints,30799
fpv_chain,wire_length_um,1.52766e+06
fpv_chain_eco1,bench_verdict_latency_cycles,314
fpv_chain_eco1,bench_words_per_cycle,1
fpv_chain_eco1,cell_area_um2,627410
fpv_chain_eco1,core_area_um2,1.20512e+06
fpv_chain_eco1,die_area_um2,1.21915e+06
fpv_chain_eco1,excepted_endpoints,9224
fpv_chain_eco1,exceptions,17
fpv_chain_eco1,hold_slack_ns,0.074292
fpv_chain_eco1,max_delays_ns,29
fpv_chain_eco1,period_ns,7.8125
fpv_chain_eco1,power_mw,45.8638
fpv_chain_eco1,setup_slack_ns,1.06959
fpv_chain_eco1,synth_cells,29508
fpv_chain_eco1,timed_endpoints,30799
fpv_chain_eco1,wire_length_um,1.52804e+06
fpv_top,bench_verdict_latency_cycles,314
fpv_top,bench_words_per_cycle,1
fpv_top,cell_area_um2,318583
fpv_top,core_area_um2,6.31456e+06
fpv_top,die_area_um2,6.34928e+06
fpv_top,excepted_endpoints,3912
fpv_top,exceptions,20
fpv_top,hold_slack_ns,0.094126
fpv_top,max_delays_ns,26
fpv_top,period_ns,7.8125
fpv_top,power_mw,206.047
fpv_top,setup_slack_ns,0.721451
fpv_top,synth_cells,11497
fpv_top,timed_endpoints,16401
fpv_top,wire_length_um,2.30163e+06
fpv_top_eco1,bench_verdict_latency_cycles,314
fpv_top_eco1,bench_words_per_cycle,1
fpv_top_eco1,cell_area_um2,318645
fpv_top_eco1,core_area_um2,6.31456e+06
fpv_top_eco1,die_area_um2,6.34928e+06
fpv_top_eco1,excepted_endpoints,3912
fpv_top_eco1,exceptions,20
fpv_top_eco1,hold_slack_ns,0.094126
fpv_top_eco1,max_delays_ns,26
fpv_top_eco1,period_ns,7.8125
fpv_top_eco1,power_mw,206.048
fpv_top_eco1,setup_slack_ns,0.721171
fpv_top_eco1,synth_cells,11479
fpv_top_eco1,timed_endpoints,16389
fpv_top_eco1,wire_length_um,2.30323e+06
