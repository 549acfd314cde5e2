name,figure,value
polaris_jd,bench_half_cycles,62878
polaris_jd,bench_lanes,4
polaris_jd,bench_slot_cycles,157595
polaris_jd,cell_area_um2,2.46522e+06
polaris_jd,core_area_um2,6.43913e+06
polaris_jd,die_area_um2,6.60882e+06
polaris_jd,excepted_endpoints,7529
polaris_jd,exceptions,13
polaris_jd,half_cycles_at_12_lanes,20959.3
polaris_jd,hold_slack_ns,0.109442
polaris_jd,max_delays_ns,30.384
polaris_jd,period_ns,7.692
polaris_jd,power_mw,126.275
polaris_jd,setup_slack_ns,0.015405
polaris_jd,synth_cells,134441
polaris_jd,timed_endpoints,80237
polaris_jd,wire_length_um,1.12954e+07
polaris_jd-eco,bench_half_cycles,62878
polaris_jd-eco,bench_lanes,4
polaris_jd-eco,bench_slot_cycles,157595
polaris_jd-eco,cell_area_um2,2.46327e+06
polaris_jd-eco,core_area_um2,6.43913e+06
polaris_jd-eco,die_area_um2,6.60882e+06
polaris_jd-eco,excepted_endpoints,7529
polaris_jd-eco,exceptions,13
polaris_jd-eco,half_cycles_at_12_lanes,20959.3
polaris_jd-eco,hold_slack_ns,0.029005
polaris_jd-eco,max_delays_ns,30.384
polaris_jd-eco,period_ns,7.692
polaris_jd-eco,power_mw,125.85
polaris_jd-eco,setup_slack_ns,0.338728
polaris_jd-eco,synth_cells,134574
polaris_jd-eco,timed_endpoints,80235
polaris_jd-eco,wire_length_um,1.06733e+07
