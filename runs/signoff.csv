name,figure,value
hme,bench_limbs_per_step,32
hme,bench_norton_cycles,1348
hme,cell_area_um2,1.91521e+06
hme,core_area_um2,5.18172e+06
hme,die_area_um2,5.25519e+06
hme,excepted_endpoints,1802
hme,exceptions,16
hme,hold_slack_ns,-0.203864
hme,max_delays_ns,47.142
hme,period_ns,7.142
hme,power_mw,31.5192
hme,setup_slack_ns,-1.16722
hme,synth_cells,162468
hme,timed_endpoints,57584
hme,wire_length_um,9.1761e+06
