name,figure,value
fpv_chain,bench_verdict_latency_cycles,314
fpv_chain,bench_words_per_cycle,1
fpv_chain,cell_area_um2,623800
fpv_chain,core_area_um2,1.20752e+06
fpv_chain,die_area_um2,1.22202e+06
fpv_chain,excepted_endpoints,9224
fpv_chain,exceptions,17
fpv_chain,hold_slack_ns,0.054834
fpv_chain,max_delays_ns,29
fpv_chain,period_ns,7.8125
fpv_chain,power_mw,44.9517
fpv_chain,setup_slack_ns,0.865887
fpv_chain,synth_cells,29548
fpv_chain,timed_endpoints,30799
fpv_chain,wire_length_um,1.50593e+06
fpv_top,bench_verdict_latency_cycles,314
fpv_top,bench_words_per_cycle,1
fpv_top,cell_area_um2,316437
fpv_top,core_area_um2,6.5803e+06
fpv_top,die_area_um2,6.63208e+06
fpv_top,excepted_endpoints,3900
fpv_top,exceptions,20
fpv_top,hold_slack_ns,0.067696
fpv_top,max_delays_ns,26
fpv_top,period_ns,7.8125
fpv_top,power_mw,201.873
fpv_top,setup_slack_ns,0.156773
fpv_top,synth_cells,11507
fpv_top,timed_endpoints,16395
fpv_top,wire_length_um,2.02595e+06
