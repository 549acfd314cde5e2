name,figure,value
polaris_jd,bench_half_cycles,61242
polaris_jd,bench_lanes,4
polaris_jd,bench_slot_cycles,147803
polaris_jd,cell_area_um2,3.02007e+06
polaris_jd,core_area_um2,7.20551e+06
polaris_jd,die_area_um2,7.38495e+06
polaris_jd,excepted_endpoints,7799
polaris_jd,exceptions,13
polaris_jd,half_cycles_at_12_lanes,20414
polaris_jd,hold_slack_ns,0.07713
polaris_jd,max_delays_ns,30.384
polaris_jd,period_ns,7.692
polaris_jd,power_mw,143.129
polaris_jd,setup_slack_ns,0.397544
polaris_jd,synth_cells,165425
polaris_jd,timed_endpoints,96355
polaris_jd,wire_length_um,1.27152e+07
