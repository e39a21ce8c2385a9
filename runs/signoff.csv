name,figure,value
aludra_fpe-base,bench_update_cycles,7928
aludra_fpe-base,cell_area_um2,6396.23
aludra_fpe-base,cell_power_mw,15.1591
aludra_fpe-base,core_area_um2,30254.5
aludra_fpe-base,die_area_um2,31650.7
aludra_fpe-base,excepted_endpoints,808
aludra_fpe-base,exceptions,10
aludra_fpe-base,hold_slack_ns,0.011591
aludra_fpe-base,max_delays_ns,0.833
aludra_fpe-base,period_ns,0.833
aludra_fpe-base,power_mw,142.886
aludra_fpe-base,setup_slack_ns,0.026294
aludra_fpe-base,synth_cells,36825
aludra_fpe-base,timed_endpoints,29008
aludra_fpe-base,wire_length_um,325175
aludra_fpe-eco,bench_update_cycles,7928
aludra_fpe-eco,cell_area_um2,6396.28
aludra_fpe-eco,cell_power_mw,15.1628
aludra_fpe-eco,core_area_um2,30254.5
aludra_fpe-eco,die_area_um2,31650.7
aludra_fpe-eco,eco_changed_cells_percent,0.00466472
aludra_fpe-eco,excepted_endpoints,808
aludra_fpe-eco,exceptions,10
aludra_fpe-eco,hold_slack_ns,0.011591
aludra_fpe-eco,max_delays_ns,0.833
aludra_fpe-eco,period_ns,0.833
aludra_fpe-eco,power_mw,142.889
aludra_fpe-eco,setup_slack_ns,0.026294
aludra_fpe-eco,synth_cells,36825
aludra_fpe-eco,timed_endpoints,29008
aludra_fpe-eco,wire_length_um,330679
