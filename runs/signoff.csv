name,figure,value
hme,bench_limbs_per_step,32
hme,bench_norton_cycles,1348
hme,cell_area_um2,1.83989e+06
hme,core_area_um2,5.18172e+06
hme,die_area_um2,5.25519e+06
hme,excepted_endpoints,1722
hme,exceptions,16
hme,hold_slack_ns,0.071408
hme,max_delays_ns,47.142
hme,period_ns,7.142
hme,power_mw,30.9511
hme,setup_slack_ns,0.01446
hme,synth_cells,160835
hme,timed_endpoints,57493
hme,wire_length_um,8.29183e+06
hme_eco,bench_limbs_per_step,32
hme_eco,bench_norton_cycles,1348
hme_eco,cell_area_um2,1.84415e+06
hme_eco,core_area_um2,5.18172e+06
hme_eco,die_area_um2,5.25519e+06
hme_eco,eco_cells_added,281
hme_eco,eco_cells_moved,85
hme_eco,eco_cells_resized,164
hme_eco,eco_changed_share,0.00484833
hme_eco,excepted_endpoints,1722
hme_eco,exceptions,16
hme_eco,hold_slack_ns,0.071451
hme_eco,max_delays_ns,47.142
hme_eco,period_ns,7.142
hme_eco,power_mw,30.9636
hme_eco,setup_slack_ns,0.165993
hme_eco,synth_cells,160835
hme_eco,timed_endpoints,57493
hme_eco,wire_length_um,8.30144e+06
