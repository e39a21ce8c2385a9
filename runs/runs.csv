run,date,stage,wns_ps,tns_ps,worst_hold_ps,overflow_tracks,drc_markers,area_um2
001_clock_tree_one_call,2026-12-25,cts,-30.1,-5755,9.9,,,14901
002_clock_tree_branches_first,2026-12-25,cts,19.1,0,15.0,,,
003_macro_pin_tracks,2026-12-25,grt (stopped),,,,,,
004_first_route,2026-12-25,route (fill stopped),,,,316,3,
005_routed,2026-12-25,gds,16.0,0,11.6,53,0,15415
006_signoff_1,2026-12-25,signoff,20.9,0,10.3,53,297,15415
007_sram_clock_buffers,2026-12-25,gds (netlist unreadable),17.3,0,12.0,1,0,15275
008_signoff_2,2026-12-25,signoff (slack electrical clocks ir drc routing),24.3,0,11.5,1,0,15275
009_sram_grid_m8_mesh,2026-12-25,gds + signoff (ir drc grid routing),21.4,0,9.9,1,0,15215
010_signoff_3,2026-12-25,signoff (slack electrical clocks ir drc routing grid placement macros),27.0,0,9.8,1,0,15215
011_signoff_full,2026-12-25,signoff (full: SIGNOFF PASS),27.0,0,9.8,1,0,15215
012_release_base,2026-12-25,signoff --release (SIGNOFF PASS),27.0,0,9.8,1,0,15215
013_eco_first,2026-12-25,eco to GDS + signoff (all but record),27.0,0,9.7,,0,15215
014_eco_record,2026-12-25,eco signoff --record (SIGNOFF PASS),27.0,0,9.7,,0,15215
015_release,2026-12-25,signoff --release base + eco (SIGNOFF PASS both),27.0,0,9.7,1,0,15215
016_clean_signoff,2026-12-25,clean make signoff base + eco + views (all pass),27.0,0,9.7,1,0,15215
017_diagnosis,2026-12-25,diagnosis of release 1.0 (reads only),,,,,,
018_recovery_layouts,2026-12-25,five layouts to GDS + signoff (layout 4 all but record; ECO setup fail),26.0,0,12.8,,0,14821
019_release_1_1,2026-12-25,record + clean make signoff --release base + eco (SIGNOFF PASS both),23.7,0,11.3,,0,14763
020_floorplan_1_2,2026-12-25,floorplan trials to grt/route + IR and clock trials (v4 chosen),26.3,0,11.6,0,0,14776
021_release_1_2,2026-12-25,record + clean make signoff --release base + eco (SIGNOFF PASS both),26.3,0,11.6,0,0,14776
022_spares_1_3,2026-12-25,base + eco with 622 spares to GDS + signoff --release (first placement 44037 cells FAIL; second SIGNOFF PASS both),23.3,0,11.0,2,0,14786
023_metal_rev02,2026-12-25,metal + eco-metal on the signed-off base and eco (four signoff runs; the fourth all but record),23.3,0,11.0,,0,14786
024_release_1_3,2026-12-25,record (four revisions) + clean make signoff --release (SIGNOFF PASS all four; eco-metal in a second call after the disk filled up),23.3,0,11.0,2,0,14786
025_grade_first_layout,2026-12-26,1.3 GHz grade to GDS + signoff (first placement stopped in the spare script; routed: all but power/ir/goals (power mode) and record; SLVT 31.0% FAIL),22.6,0,11.5,0,0,14911
026_grade_vt_recovery,2026-12-26,threshold recovery on the routed grade + signoff --record (SIGNOFF PASS; SLVT 27.0%),22.6,0,11.5,0,0,14911
027_release_1_4,2026-12-26,clean make signoff --release of five builds (SIGNOFF PASS all five; 82 min; 14.2 GB; figures of the grade),22.6,0,11.5,0,0,14911
028_grade_vt_floor,2026-12-26,threshold recovery to the 40 ps floor on the routed grade + signoff (SIGNOFF PASS; SLVT 15.8%; cell power 15.87 mW),22.7,0,11.5,0,0,14911
029_derivative_layout,2026-12-26,256x64 derivative synthesis + trial placement (before review) + layout to GDS + signoff (FAIL record only) + signoff --record (SIGNOFF PASS),20.8,0,5.4,1,0,14903
030_release_1_5,2026-12-26,clean make signoff --release of six builds (SIGNOFF PASS all six; 107 min; 18.6 GB with the hand-off views; figures of the derivative),20.8,0,5.4,1,0,14903
031_tall_layout,2026-12-26,tall derivative floorplan (spare reach fail) + clock tree (restitch fail) + global route (no access to flipped banks) + route (1548 markers at off-phase banks) + route + signoff (FAIL record only) + layout with the port budgets read again + signoff --record (SIGNOFF PASS),24.8,0,10.3,3,0,14855
032_port_budgets,2026-12-26,grade and 256x64 derivative laid out again with the port budgets read again at the route stage + signoff --record (SIGNOFF PASS both; figures of the derivative),25.0,0,9.2,1,0,14910
033_release_1_6,2026-12-26,clean make signoff --release of seven builds (SIGNOFF PASS all seven; 132 min; 21.8 GB with the hand-off views; figures of the tall derivative),24.8,0,10.3,3,0,14855
034_2lane_layout,2026-12-26,two-lane grade synthesis (1300 netlist changed by the first RTL; paired forms moved behind the define) + placement + route + signoff --release (FAIL record only) + signoff --record (SIGNOFF PASS),27.4,0,10.4,1,0,18119
035_tall_clock_tree,2026-12-26,tall derivative laid out again with the SRAM clock taps by driver distance + signoff --release (SIGNOFF PASS),20.7,0,11.6,3,0,14823
036_release_1_7,2026-12-27,clean make signoff --release of eight builds (SIGNOFF PASS all eight; 143 min on 14 threads; 25.5 GB with the hand-off views; figures of the two-lane grade),27.4,0,10.4,1,0,18119
037_release_1_8,2026-12-27,bump feeds through straps that hold a pad via + clean make signoff --release of eight builds (SIGNOFF PASS all eight; 207 min on 14 threads; 23 GB; figures of the base),23.3,0,11.1,2,0,14786
