name,figure,value
cfr,aspect_ratio,1.17768
cfr,bench_delay_samples,54
cfr,bench_samples_per_kcycle,1000
cfr,cell_area_um2,539543
cfr,core_area_um2,1.52787e+06
cfr,delay_spread_samples,0
cfr,die_area_um2,1.61708e+06
cfr,excepted_endpoints,8100
cfr,exceptions,9
cfr,hold_slack_ns,0.055611
cfr,max_delays_ns,7.5
cfr,period_ns,7.5
cfr,power_mw,38.8302
cfr,setup_slack_ns,0.409376
cfr,synth_cells,30870
cfr,throughput_msps,133.333
cfr,timed_endpoints,24122
cfr,wire_length_um,1.93972e+06
