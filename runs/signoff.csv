name,figure,value
polaris_jd,bench_half_cycles,60272
polaris_jd,bench_lanes,4
polaris_jd,bench_slot_cycles,143597
polaris_jd,cell_area_um2,3.86626e+06
polaris_jd,core_area_um2,8.56149e+06
polaris_jd,die_area_um2,8.75699e+06
polaris_jd,excepted_endpoints,10959
polaris_jd,exceptions,13
polaris_jd,half_cycles_at_12_lanes,20090.7
polaris_jd,hold_slack_ns,0.069647
polaris_jd,max_delays_ns,30.384
polaris_jd,period_ns,7.692
polaris_jd,power_mw,188.815
polaris_jd,setup_slack_ns,0.38607
polaris_jd,synth_cells,194906
polaris_jd,timed_endpoints,128304
polaris_jd,wire_length_um,1.42682e+07
