name,figure,value
polaris_jd,bench_half_cycles,61170
polaris_jd,bench_lanes,4
polaris_jd,bench_slot_cycles,148447
polaris_jd,cell_area_um2,3.20026e+06
polaris_jd,core_area_um2,7.57823e+06
polaris_jd,die_area_um2,7.76222e+06
polaris_jd,excepted_endpoints,9777
polaris_jd,exceptions,13
polaris_jd,half_cycles_at_12_lanes,20390
polaris_jd,hold_slack_ns,0.067511
polaris_jd,max_delays_ns,30.384
polaris_jd,period_ns,7.692
polaris_jd,power_mw,167.33
polaris_jd,setup_slack_ns,0.4467
polaris_jd,synth_cells,176362
polaris_jd,timed_endpoints,106293
polaris_jd,wire_length_um,1.3378e+07
