name,figure,value
hme,bench_limbs_per_step,32
hme,bench_norton_cycles,1348
hme,cell_area_um2,2.04376e+06
hme,core_area_um2,5.18172e+06
hme,die_area_um2,5.25519e+06
hme,excepted_endpoints,1642
hme,exceptions,14
hme,hold_slack_ns,-2.19548
hme,max_delays_ns,7.142
hme,period_ns,7.142
hme,power_mw,45.4833
hme,setup_slack_ns,-6.71126
hme,synth_cells,162468
hme,timed_endpoints,57586
hme,wire_length_um,9.25719e+06
