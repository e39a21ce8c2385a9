name,figure,value
aludra_fpe-base,bench_update_cycles,7928
aludra_fpe-base,cell_area_um2,6402.02
aludra_fpe-base,cell_power_mw,15.2347
aludra_fpe-base,core_area_um2,30948.7
aludra_fpe-base,die_area_um2,32360.6
aludra_fpe-base,excepted_endpoints,808
aludra_fpe-base,exceptions,10
aludra_fpe-base,hold_slack_ns,0.011311
aludra_fpe-base,max_delays_ns,0.833
aludra_fpe-base,period_ns,0.833
aludra_fpe-base,power_mw,142.973
aludra_fpe-base,setup_slack_ns,0.023682
aludra_fpe-base,synth_cells,36825
aludra_fpe-base,timed_endpoints,29008
aludra_fpe-base,wire_length_um,332492
aludra_fpe-eco,bench_update_cycles,7928
aludra_fpe-eco,cell_area_um2,6402.08
aludra_fpe-eco,cell_power_mw,15.2375
aludra_fpe-eco,core_area_um2,30948.7
aludra_fpe-eco,die_area_um2,32360.6
aludra_fpe-eco,eco_changed_cells_percent,0.00414826
aludra_fpe-eco,excepted_endpoints,808
aludra_fpe-eco,exceptions,10
aludra_fpe-eco,hold_slack_ns,0.011262
aludra_fpe-eco,max_delays_ns,0.833
aludra_fpe-eco,period_ns,0.833
aludra_fpe-eco,power_mw,142.976
aludra_fpe-eco,setup_slack_ns,0.023682
aludra_fpe-eco,synth_cells,36825
aludra_fpe-eco,timed_endpoints,29008
aludra_fpe-eco,wire_length_um,336115
