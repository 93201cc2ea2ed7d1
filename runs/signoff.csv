name,figure,value
cfr,aspect_ratio,1.17768
cfr,bench_delay_samples,54
cfr,bench_samples_per_kcycle,1000
cfr,cell_area_um2,538080
cfr,core_area_um2,1.52787e+06
cfr,delay_spread_samples,0
cfr,die_area_um2,1.61708e+06
cfr,excepted_endpoints,7988
cfr,exceptions,9
cfr,hold_slack_ns,0.10176
cfr,max_delays_ns,7.5
cfr,period_ns,7.5
cfr,power_mw,37.8119
cfr,setup_slack_ns,0.283858
cfr,synth_cells,30835
cfr,throughput_msps,133.333
cfr,timed_endpoints,23730
cfr,wire_length_um,1.96913e+06
cfr_final,aspect_ratio,1.17768
cfr_final,bench_delay_samples,54
cfr_final,bench_samples_per_kcycle,1000
cfr_final,cell_area_um2,588027
cfr_final,core_area_um2,1.52787e+06
cfr_final,delay_spread_samples,0
cfr_final,die_area_um2,1.61708e+06
cfr_final,excepted_endpoints,9002
cfr_final,exceptions,9
cfr_final,free_utilization_pct,54.0664
cfr_final,hold_slack_ns,0.041411
cfr_final,max_delays_ns,7.5
cfr_final,period_ns,7.5
cfr_final,power_mw,31.5185
cfr_final,setup_slack_ns,0.65326
cfr_final,synth_cells,31763
cfr_final,throughput_msps,133.333
cfr_final,timed_endpoints,26609
cfr_final,wire_length_um,2.01929e+06
cfr_final_fast,aspect_ratio,1.17768
cfr_final_fast,bench_delay_samples,54
cfr_final_fast,bench_samples_per_kcycle,1000
cfr_final_fast,cell_area_um2,594755
cfr_final_fast,core_area_um2,1.52787e+06
cfr_final_fast,delay_spread_samples,0
cfr_final_fast,die_area_um2,1.61708e+06
cfr_final_fast,excepted_endpoints,8960
cfr_final_fast,exceptions,9
cfr_final_fast,free_utilization_pct,54.6849
cfr_final_fast,hold_slack_ns,0.073191
cfr_final_fast,max_delays_ns,6.666
cfr_final_fast,period_ns,6.666
cfr_final_fast,power_mw,26.6206
cfr_final_fast,setup_slack_ns,0.108155
cfr_final_fast,synth_cells,32635
cfr_final_fast,throughput_msps,150.015
cfr_final_fast,timed_endpoints,26324
cfr_final_fast,wire_length_um,2.15473e+06
cfr_final_gain,aspect_ratio,1.17768
cfr_final_gain,bench_delay_samples,54
cfr_final_gain,bench_samples_per_kcycle,1000
cfr_final_gain,cell_area_um2,588027
cfr_final_gain,core_area_um2,1.52787e+06
cfr_final_gain,delay_spread_samples,0
cfr_final_gain,die_area_um2,1.61708e+06
cfr_final_gain,excepted_endpoints,9002
cfr_final_gain,exceptions,9
cfr_final_gain,free_utilization_pct,54.0664
cfr_final_gain,hold_slack_ns,0.041285
cfr_final_gain,max_delays_ns,7.5
cfr_final_gain,period_ns,7.5
cfr_final_gain,power_mw,31.5197
cfr_final_gain,setup_slack_ns,0.604621
cfr_final_gain,synth_cells,31789
cfr_final_gain,throughput_msps,133.333
cfr_final_gain,timed_endpoints,26609
cfr_final_gain,wire_length_um,2.02267e+06
cfr_final_power,aspect_ratio,1.17768
cfr_final_power,bench_delay_samples,54
cfr_final_power,bench_samples_per_kcycle,1000
cfr_final_power,cell_area_um2,585414
cfr_final_power,core_area_um2,1.52787e+06
cfr_final_power,delay_spread_samples,0
cfr_final_power,die_area_um2,1.61708e+06
cfr_final_power,excepted_endpoints,8964
cfr_final_power,exceptions,9
cfr_final_power,free_utilization_pct,53.8261
cfr_final_power,hold_slack_ns,0.078341
cfr_final_power,max_delays_ns,7.5
cfr_final_power,period_ns,7.5
cfr_final_power,power_mw,24.1357
cfr_final_power,setup_slack_ns,0.313143
cfr_final_power,synth_cells,31789
cfr_final_power,throughput_msps,133.333
cfr_final_power,timed_endpoints,26346
cfr_final_power,wire_length_um,2.11122e+06
