name,figure,value
fpv_chain,bench_verdict_latency_cycles,321
fpv_chain,bench_words_per_cycle,1
fpv_chain,cell_area_um2,629789
fpv_chain,core_area_um2,1.20512e+06
fpv_chain,die_area_um2,1.21915e+06
fpv_chain,excepted_endpoints,10084
fpv_chain,exceptions,17
fpv_chain,hold_slack_ns,0.103253
fpv_chain,max_delays_ns,29
fpv_chain,period_ns,6.25
fpv_chain,power_mw,49.5861
fpv_chain,setup_slack_ns,0.070636
fpv_chain,synth_cells,30644
fpv_chain,timed_endpoints,30985
fpv_chain,wire_length_um,1.52633e+06
fpv_chain_eco3,bench_verdict_latency_cycles,321
fpv_chain_eco3,bench_words_per_cycle,1
fpv_chain_eco3,cell_area_um2,626979
fpv_chain_eco3,core_area_um2,1.20512e+06
fpv_chain_eco3,die_area_um2,1.21915e+06
fpv_chain_eco3,excepted_endpoints,9250
fpv_chain_eco3,exceptions,17
fpv_chain_eco3,hold_slack_ns,0.064936
fpv_chain_eco3,max_delays_ns,29
fpv_chain_eco3,period_ns,6.25
fpv_chain_eco3,power_mw,49.2649
fpv_chain_eco3,setup_slack_ns,0.075903
fpv_chain_eco3,synth_cells,30342
fpv_chain_eco3,timed_endpoints,30893
fpv_chain_eco3,wire_length_um,1.58766e+06
fpv_top,bench_verdict_latency_cycles,321
fpv_top,bench_words_per_cycle,1
fpv_top,cell_area_um2,323302
fpv_top,core_area_um2,6.31456e+06
fpv_top,die_area_um2,6.34928e+06
fpv_top,excepted_endpoints,4086
fpv_top,exceptions,22
fpv_top,hold_slack_ns,0.08355
fpv_top,max_delays_ns,26
fpv_top,multicycles,3
fpv_top,period_ns,6.25
fpv_top,power_mw,225.979
fpv_top,setup_slack_ns,0.142959
fpv_top,synth_cells,11700
fpv_top,timed_endpoints,16569
fpv_top,wire_length_um,2.3327e+06
fpv_top_eco3,bench_verdict_latency_cycles,321
fpv_top_eco3,bench_words_per_cycle,1
fpv_top_eco3,cell_area_um2,327826
fpv_top_eco3,core_area_um2,6.31456e+06
fpv_top_eco3,die_area_um2,6.34928e+06
fpv_top_eco3,excepted_endpoints,4078
fpv_top_eco3,exceptions,22
fpv_top_eco3,hold_slack_ns,0.054829
fpv_top_eco3,max_delays_ns,26
fpv_top_eco3,multicycles,3
fpv_top_eco3,period_ns,6.25
fpv_top_eco3,power_mw,225.399
fpv_top_eco3,setup_slack_ns,0.076292
fpv_top_eco3,synth_cells,11691
fpv_top_eco3,timed_endpoints,16555
fpv_top_eco3,wire_length_um,2.35982e+06
