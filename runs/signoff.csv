name,figure,value
aludra_fpe-base,bench_update_cycles,7928
aludra_fpe-base,cell_area_um2,6405.87
aludra_fpe-base,cell_power_mw,15.0733
aludra_fpe-base,core_area_um2,30254.5
aludra_fpe-base,die_area_um2,31650.7
aludra_fpe-base,excepted_endpoints,808
aludra_fpe-base,exceptions,10
aludra_fpe-base,hold_slack_ns,0.011105
aludra_fpe-base,max_delays_ns,0.833
aludra_fpe-base,period_ns,0.833
aludra_fpe-base,power_mw,142.794
aludra_fpe-base,setup_slack_ns,0.023278
aludra_fpe-base,synth_cells,36825
aludra_fpe-base,timed_endpoints,29008
aludra_fpe-base,wire_length_um,320656
aludra_fpe-eco,bench_update_cycles,7928
aludra_fpe-eco,cell_area_um2,6405.93
aludra_fpe-eco,cell_power_mw,15.077
aludra_fpe-eco,core_area_um2,30254.5
aludra_fpe-eco,die_area_um2,31650.7
aludra_fpe-eco,eco_changed_cells_percent,0.00467814
aludra_fpe-eco,excepted_endpoints,808
aludra_fpe-eco,exceptions,10
aludra_fpe-eco,hold_slack_ns,0.010962
aludra_fpe-eco,max_delays_ns,0.833
aludra_fpe-eco,period_ns,0.833
aludra_fpe-eco,power_mw,142.798
aludra_fpe-eco,setup_slack_ns,0.023273
aludra_fpe-eco,synth_cells,36825
aludra_fpe-eco,timed_endpoints,29008
aludra_fpe-eco,wire_length_um,326165
aludra_fpe-eco-metal,bench_update_cycles,7928
aludra_fpe-eco-metal,cell_area_um2,6405.93
aludra_fpe-eco-metal,cell_power_mw,15.0778
aludra_fpe-eco-metal,core_area_um2,30254.5
aludra_fpe-eco-metal,die_area_um2,31650.7
aludra_fpe-eco-metal,excepted_endpoints,808
aludra_fpe-eco-metal,exceptions,10
aludra_fpe-eco-metal,hold_slack_ns,0.010962
aludra_fpe-eco-metal,max_delays_ns,0.833
aludra_fpe-eco-metal,period_ns,0.833
aludra_fpe-eco-metal,power_mw,142.799
aludra_fpe-eco-metal,setup_slack_ns,0.023273
aludra_fpe-eco-metal,synth_cells,36437
aludra_fpe-eco-metal,timed_endpoints,29008
aludra_fpe-eco-metal,wire_length_um,326356
aludra_fpe-metal,bench_update_cycles,7928
aludra_fpe-metal,cell_area_um2,6405.87
aludra_fpe-metal,cell_power_mw,15.074
aludra_fpe-metal,core_area_um2,30254.5
aludra_fpe-metal,die_area_um2,31650.7
aludra_fpe-metal,excepted_endpoints,808
aludra_fpe-metal,exceptions,10
aludra_fpe-metal,hold_slack_ns,0.011114
aludra_fpe-metal,max_delays_ns,0.833
aludra_fpe-metal,period_ns,0.833
aludra_fpe-metal,power_mw,142.795
aludra_fpe-metal,setup_slack_ns,0.023279
aludra_fpe-metal,synth_cells,36437
aludra_fpe-metal,timed_endpoints,29008
aludra_fpe-metal,wire_length_um,320847
aludra_fpe_1300,bench_update_cycles,7928
aludra_fpe_1300,cell_area_um2,6531.14
aludra_fpe_1300,cell_power_mw,15.8661
aludra_fpe_1300,core_area_um2,30254.5
aludra_fpe_1300,die_area_um2,31650.7
aludra_fpe_1300,excepted_endpoints,808
aludra_fpe_1300,exceptions,10
aludra_fpe_1300,hold_slack_ns,0.012281
aludra_fpe_1300,max_delays_ns,1.602
aludra_fpe_1300,period_ns,0.769
aludra_fpe_1300,power_mw,149.244
aludra_fpe_1300,setup_slack_ns,0.022664
aludra_fpe_1300,synth_cells,37099
aludra_fpe_1300,timed_endpoints,29008
aludra_fpe_1300,wire_length_um,320736
aludra_fpe_256x64,bench_update_cycles,7928
aludra_fpe_256x64,cell_area_um2,6529.67
aludra_fpe_256x64,cell_power_mw,15.1508
aludra_fpe_256x64,core_area_um2,30254.5
aludra_fpe_256x64,die_area_um2,31650.7
aludra_fpe_256x64,excepted_endpoints,808
aludra_fpe_256x64,exceptions,10
aludra_fpe_256x64,hold_slack_ns,0.009202
aludra_fpe_256x64,max_delays_ns,0.833
aludra_fpe_256x64,period_ns,0.833
aludra_fpe_256x64,power_mw,156.303
aludra_fpe_256x64,setup_slack_ns,0.025009
aludra_fpe_256x64,synth_cells,37522
aludra_fpe_256x64,timed_endpoints,29088
aludra_fpe_256x64,wire_length_um,315711
aludra_fpe_2lane,bench_update_cycles,7416
aludra_fpe_2lane,cell_area_um2,9719.96
aludra_fpe_2lane,cell_power_mw,17.6915
aludra_fpe_2lane,core_area_um2,36279.7
aludra_fpe_2lane,die_area_um2,37807.1
aludra_fpe_2lane,excepted_endpoints,808
aludra_fpe_2lane,exceptions,10
aludra_fpe_2lane,hold_slack_ns,0.010412
aludra_fpe_2lane,max_delays_ns,0.833
aludra_fpe_2lane,period_ns,0.833
aludra_fpe_2lane,power_mw,145.466
aludra_fpe_2lane,setup_slack_ns,0.02739
aludra_fpe_2lane,synth_cells,56373
aludra_fpe_2lane,timed_endpoints,39344
aludra_fpe_2lane,wire_length_um,453190
aludra_fpe_tall,bench_update_cycles,7928
aludra_fpe_tall,cell_area_um2,6463.34
aludra_fpe_tall,cell_power_mw,15.224
aludra_fpe_tall,core_area_um2,30254.5
aludra_fpe_tall,die_area_um2,31650.7
aludra_fpe_tall,excepted_endpoints,808
aludra_fpe_tall,exceptions,10
aludra_fpe_tall,hold_slack_ns,0.011615
aludra_fpe_tall,max_delays_ns,0.833
aludra_fpe_tall,period_ns,0.833
aludra_fpe_tall,power_mw,142.903
aludra_fpe_tall,setup_slack_ns,0.020742
aludra_fpe_tall,synth_cells,36437
aludra_fpe_tall,timed_endpoints,29008
aludra_fpe_tall,wire_length_um,326514
