name,figure,value
hme,bench_limbs_per_step,32
hme,bench_norton_cycles,1348
hme,cell_area_um2,1.88185e+06
hme,core_area_um2,5.18172e+06
hme,die_area_um2,5.25519e+06
hme,excepted_endpoints,1806
hme,exceptions,16
hme,hold_slack_ns,0.088807
hme,max_delays_ns,47.142
hme,period_ns,7.142
hme,power_mw,30.1648
hme,setup_slack_ns,-0.455735
hme,synth_cells,162468
hme,timed_endpoints,57586
hme,wire_length_um,8.94611e+06
