name,figure,value
srch,bench_lanes,24
srch,bench_realtime_hypotheses,2302.2
srch,cell_area_um2,1.14976e+06
srch,core_area_um2,3.24572e+06
srch,die_area_um2,3.32656e+06
srch,excepted_endpoints,5727
srch,exceptions,23
srch,hold_slack_ns,0.063274
srch,max_delays_ns,27.954
srch,period_ns,8.477
srch,power_mw,55.9444
srch,realtime_hypothesis_ratio,0.999219
srch,setup_slack_ns,0.212049
srch,synth_cells,56512
srch,timed_endpoints,39544
srch,wire_length_um,3.30619e+06
