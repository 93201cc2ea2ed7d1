name,figure,value
cfr,aspect_ratio,1.17768
cfr,bench_delay_samples,54
cfr,bench_samples_per_kcycle,1000
cfr,cell_area_um2,545227
cfr,core_area_um2,1.52787e+06
cfr,delay_spread_samples,0
cfr,die_area_um2,1.61708e+06
cfr,excepted_endpoints,8106
cfr,exceptions,9
cfr,hold_slack_ns,0.056238
cfr,max_delays_ns,7.5
cfr,period_ns,7.5
cfr,power_mw,39.1449
cfr,setup_slack_ns,0.574794
cfr,synth_cells,31042
cfr,throughput_msps,133.333
cfr,timed_endpoints,24143
cfr,wire_length_um,2.08822e+06
