name,figure,value
cfr,aspect_ratio,1.17768
cfr,bench_delay_samples,54
cfr,bench_samples_per_kcycle,1000
cfr,cell_area_um2,539058
cfr,core_area_um2,1.52787e+06
cfr,delay_spread_samples,0
cfr,die_area_um2,1.61708e+06
cfr,excepted_endpoints,7990
cfr,exceptions,9
cfr,hold_slack_ns,0.044256
cfr,max_delays_ns,7.5
cfr,period_ns,7.5
cfr,power_mw,38.1407
cfr,setup_slack_ns,0.380532
cfr,synth_cells,30938
cfr,throughput_msps,133.333
cfr,timed_endpoints,23737
cfr,wire_length_um,1.97419e+06
cfr_final_fast,aspect_ratio,1.17768
cfr_final_fast,bench_delay_samples,54
cfr_final_fast,bench_samples_per_kcycle,1000
cfr_final_fast,cell_area_um2,595746
cfr_final_fast,core_area_um2,1.52787e+06
cfr_final_fast,delay_spread_samples,0
cfr_final_fast,die_area_um2,1.61708e+06
cfr_final_fast,excepted_endpoints,8964
cfr_final_fast,exceptions,9
cfr_final_fast,free_utilization_pct,54.776
cfr_final_fast,hold_slack_ns,0.078787
cfr_final_fast,max_delays_ns,6.666
cfr_final_fast,period_ns,6.666
cfr_final_fast,power_mw,26.7318
cfr_final_fast,setup_slack_ns,0.125193
cfr_final_fast,synth_cells,32674
cfr_final_fast,throughput_msps,150.015
cfr_final_fast,timed_endpoints,26336
cfr_final_fast,wire_length_um,2.04587e+06
cfr_final_power,aspect_ratio,1.17768
cfr_final_power,bench_delay_samples,54
cfr_final_power,bench_samples_per_kcycle,1000
cfr_final_power,cell_area_um2,588165
cfr_final_power,core_area_um2,1.52787e+06
cfr_final_power,delay_spread_samples,0
cfr_final_power,die_area_um2,1.61708e+06
cfr_final_power,excepted_endpoints,8964
cfr_final_power,exceptions,9
cfr_final_power,free_utilization_pct,54.079
cfr_final_power,hold_slack_ns,0.089656
cfr_final_power,max_delays_ns,7.5
cfr_final_power,period_ns,7.5
cfr_final_power,power_mw,24.1177
cfr_final_power,setup_slack_ns,0.399481
cfr_final_power,synth_cells,32124
cfr_final_power,throughput_msps,133.333
cfr_final_power,timed_endpoints,26350
cfr_final_power,wire_length_um,2.04742e+06
