name,figure,value
hme,bench_limbs_per_step,32
hme,bench_norton_cycles,1348
hme,cell_area_um2,1.87847e+06
hme,core_area_um2,5.18172e+06
hme,die_area_um2,5.25519e+06
hme,excepted_endpoints,1838
hme,exceptions,16
hme,hold_slack_ns,-0.080396
hme,max_delays_ns,47.142
hme,period_ns,7.142
hme,power_mw,30.5824
hme,setup_slack_ns,-0.767139
hme,synth_cells,162468
hme,timed_endpoints,57596
hme,wire_length_um,8.79699e+06
