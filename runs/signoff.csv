name,figure,value
srch,bench_lanes,24
srch,bench_realtime_hypotheses,2302.2
srch,cell_area_um2,1.08188e+06
srch,core_area_um2,3.24572e+06
srch,die_area_um2,3.32656e+06
srch,excepted_endpoints,5567
srch,exceptions,23
srch,hold_slack_ns,0.031059
srch,max_delays_ns,27.954
srch,period_ns,8.477
srch,power_mw,73.4389
srch,realtime_hypothesis_ratio,0.999219
srch,setup_slack_ns,0.521008
srch,synth_cells,51629
srch,timed_endpoints,37893
srch,wire_length_um,3.11866e+06
srch_eco1,bench_lanes,24
srch_eco1,bench_realtime_hypotheses,2302.2
srch_eco1,cell_area_um2,1.0904e+06
srch_eco1,core_area_um2,3.24572e+06
srch_eco1,die_area_um2,3.32656e+06
srch_eco1,excepted_endpoints,5635
srch_eco1,exceptions,23
srch_eco1,hold_slack_ns,0.042638
srch_eco1,max_delays_ns,27.954
srch_eco1,period_ns,8.477
srch_eco1,power_mw,73.2309
srch_eco1,realtime_hypothesis_ratio,0.999219
srch_eco1,setup_slack_ns,0.251757
srch_eco1,synth_cells,53511
srch_eco1,timed_endpoints,38097
srch_eco1,wire_length_um,3.24181e+06
