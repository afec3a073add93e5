name,figure,value
hme,bench_limbs_per_step,32
hme,bench_norton_cycles,1348
hme,cell_area_um2,1.9058e+06
hme,core_area_um2,5.18172e+06
hme,die_area_um2,5.25519e+06
hme,excepted_endpoints,1808
hme,exceptions,16
hme,hold_slack_ns,-0.418837
hme,max_delays_ns,7.142
hme,period_ns,7.142
hme,power_mw,30.9817
hme,setup_slack_ns,-0.831708
hme,synth_cells,162468
hme,timed_endpoints,57587
hme,wire_length_um,9.14353e+06
