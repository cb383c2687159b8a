run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,commit,record
outline_rc80,lpm_slice,06_place,38.1,0.0,not timed (ideal clocks),not routed,not routed,3826.4,19031,ed89c82+,outline_and_placement.rst
top_first_views,lpm_top,06_place,-414.7,-2041.7,not timed (ideal clocks),not routed,not routed,2937.9,13599,0e4045e+,top_placement.rst
top_channel_repeaters,lpm_top,06_place,-53.7,-540.6,not timed (ideal clocks),not routed,not routed,2870.7,13036,0e4045e+,top_placement.rst
top_scan_ports_density,lpm_top,06_place,20.1,0.0,not timed (ideal clocks),not routed,not routed,2868.8,12675,0e4045e+,top_placement.rst
top_placement_final,lpm_top,06_place,18.0,0.0,not timed (ideal clocks),not routed,not routed,2986.1,12584,ed89c82+,top_placement.rst
slice_cts_gates_free,lpm_slice,07_cts,-99.4,-5191.3,-82.0,not routed,not routed,4481.3,25794,0e4045e+,slice_clock_tree.rst
slice_cts_gates_at_pins,lpm_slice,07_cts,19.0,0.0,-1.3,not routed,not routed,4341.4,24188,0e4045e+,slice_clock_tree.rst
slice_cts_dealt_chains,lpm_slice,07_cts,13.1,0.0,5.8,not routed,not routed,4514.6,26227,0e4045e+,slice_clock_tree.rst
slice_cts_split_chains,lpm_slice,07_cts,15.3,0.0,6.1,not routed,not routed,4386.3,24631,0e4045e+,slice_clock_tree.rst
slice_cts_final,lpm_slice,07_cts,2.1,0.0,6.1,not routed,not routed,4559.6,26626,ed89c82+,slice_clock_tree.rst
top_cts_trunk_alone,lpm_top,07_cts,-130.0,-10686.6,-182.4,not routed,not routed,3312.5,17643,0e4045e+,top_clock_tree.rst
top_cts_balanced,lpm_top,07_cts,-25.4,-241.7,-17.4,not routed,not routed,3366.7,18279,0e4045e+,top_clock_tree.rst
top_cts_slice_key_hold,lpm_top,07_cts,-24.8,-157.7,5.4,not routed,not routed,3415.5,17590,ed89c82+,top_clock_tree.rst
top_cts_final,lpm_top,07_cts,-20.4,-149.3,5.1,not routed,not routed,3412.0,17200,ed89c82+,top_clock_tree.rst
slice_route_first,lpm_slice,08_global_route (stopped on overflow),not timed,not timed,not timed,121979,not routed,4559.6,26626,efdb3ee+,slice_route.rst
slice_route_trial_54um,lpm_slice,09_detail_route (trial strip height 54.00 um),-4.4,-4.4,7.5,3175,1838,4962.4,30846,efdb3ee+,slice_route.rst
slice_route_trial_56um,lpm_slice,08_global_route (trial strip height 56.16 um; stopped on overflow),not timed,not timed,not timed,9274,not routed,4504.9,25972,efdb3ee+,slice_route.rst
top_route_first,lpm_top,08_global_route (stopped on overflow),not timed,not timed,not timed,4,not routed,3395.6,17027,efdb3ee+,top_route.rst
top_route_upper_layers_uncut,lpm_top,09_detail_route (finish refused: 77 shorts),25.3,0.0,7.1,0,2540,3593.4,19476,efdb3ee+,top_route.rst
top_route_trial_pin_pitch,lpm_top,09_detail_route (trial slice north pins 4 tracks apart),9.6,not recorded,6.6,0,362,not recorded,not recorded,efdb3ee+,top_route.rst
top_route_trial_pin_length,lpm_top,10_finish (trial slice north pins 4 tracks apart and 0.4 um long),5.6,0.0,6.3,0,1,3580.4,19887,efdb3ee+,top_route.rst
slice_word_bus,lpm_slice,08_global_route (stopped on overflow),not timed,not timed,not timed,50539,not routed,4728.1,25844,2609fc7+,slice_route.rst
slice_pins_4_tracks,lpm_slice,08_global_route (stopped on overflow),not timed,not timed,not timed,58344,not routed,4756.3,26613,2609fc7+,slice_route.rst
slice_under_macro_limit_40,lpm_slice,08_global_route (stopped on overflow),not timed,not timed,not timed,93220,not routed,4793.5,26575,2609fc7+,slice_route.rst
slice_under_macro_limit_70,lpm_slice,08_global_route (stopped on overflow),not timed,not timed,not timed,52271,not routed,4957.0,28596,2609fc7+,slice_route.rst
slice_trial_cut_10,lpm_slice,08_global_route (trial M2 and M4 cut 0.10; stopped on overflow),not timed,not timed,not timed,45440,not routed,4756.3,26613,2609fc7+,slice_route.rst
slice_trial_54um_limit_45,lpm_slice,08_global_route (trial strip 54.00 x 516.13 um; stopped on overflow),not timed,not timed,not timed,1582,not routed,4765.2,26909,2609fc7+,slice_route.rst
top_route_pins_4_tracks,lpm_top,10_finish (slice views from its clock tree),-7.7,-62.9,5.2,0,0,3573.5,19590,2609fc7+,top_route.rst
slice_trial_54um_522_detail,lpm_slice,09_detail_route (trial strip 54.00 x 522.02 um at 62.0% with the word bus; limit 45%; routed on overflow),-1.8 (estimate),not recorded,6.0 (estimate),3123,2710,not recorded,28361,012de20+,slice_route.rst
slice_trial_54um_copy_fences,lpm_slice,09_detail_route (trial as above with each word copy fenced under its level's first macros),14.1 (estimate),0.0,8.6 (estimate),6236,3073,4838.1,27783,012de20+,slice_route.rst
slice_copy_per_level,lpm_slice,08_global_route (54.00 um strip; copies for levels 2 to 6; stopped on overflow),not timed,not timed,not timed,6975,not routed,not recorded,not recorded,f48b3a5+,slice_route.rst
slice_gap_rows_cut,lpm_slice,08_global_route (rows in the level gaps cut; stopped),not timed,not timed,not timed,1337,not routed,not recorded,not recorded,f48b3a5+,slice_route.rst
slice_launch_fence_hb,lpm_slice,08_global_route (launch fenced; HB delay cells; stopped),not timed,not timed,not timed,3242,not routed,not recorded,28263,f48b3a5+,slice_route.rst
slice_copy_level1,lpm_slice,08_global_route (copy for level 1 and bus from the node write; stopped),not timed,not timed,not timed,549,not routed,not recorded,29319,7c4a81c+,slice_route.rst
slice_under_macro_30,lpm_slice,08_global_route (rows under the macros at 30%; stopped),not timed,not timed,not timed,32,not routed,not recorded,27989,7c4a81c+,slice_route.rst
slice_first_detail,lpm_slice,11_finish (M2/M4 cut 0.05),25.9,0.0,-3.2,0,2,5008.3,30293,7c4a81c+,slice_route.rst
slice_routed_eco,lpm_slice,11_finish (clock pin at least width; ECO stage),25.9,0.0,10.0,0,0,not recorded,32066,7c4a81c+,slice_route.rst
top_routed_first,lpm_top,11_finish (on the routed slice's views; ECO margin 5 ps),0.8,0.0,6.3,0,0,not recorded,21571,ee8fcf0+,top_route.rst
top_hold_take_back,lpm_top,11_finish (ECO takes back hold buffers within 20 ps),15.7,0.0,6.3,0,0,not recorded,21399,ee8fcf0+,top_route.rst
signoff_slice,lpm_slice,signoff (whole run; SIGNOFF PASS),10.6,0.0,9.1,0,0,5175.3,33021,dbfe073,signoff_runs.rst
signoff_top,lpm_top,signoff (whole run; SIGNOFF OPEN: equiv and rtl on tool rows),28.6,0.0,5.3,0,0,3595.8,21137,dbfe073,signoff_runs.rst
chain_order,lpm_top,11_finish (lookup chains through the slices first),21.0,0.0,6.6,0,0,3570.1,20783,b9be986+,scan_chain_order.rst
slice_die_525_20,lpm_slice,signoff (whole run; SIGNOFF PASS; die 525.20 um),11.1,0.0,9.9,0,0,5152.4,32554,5df0347+,outline_and_placement.rst
closure_slice,lpm_slice,signoff (make signoff from a clean clone; SIGNOFF PASS),18.1,0.0,8.9,0,0,5155.1,32500,aeec3d2,signoff_runs.rst
closure_top,lpm_top,signoff (make signoff from a clean clone; SIGNOFF PASS),16.3,0.0,6.2,0,0,3557.9,20407,aeec3d2,signoff_runs.rst
release_1_0,lpm_top,signoff --release on the closure databases (SIGNOFF PASS at both levels),16.3,0.0,6.2,0,0,3557.9,20407,aeec3d2,release.rst
own_tree_split,lpm_slice,07_cts (own tree by halving; mean insertion 497 ps slow; stopped),not timed,not timed,not timed,not routed,not routed,not recorded,not recorded,440df2a+,hold_recovery.rst
own_tree_trunk,lpm_slice,07_cts (own trunk and taps; mean insertion 429 ps slow; stopped),not timed,not timed,not timed,not routed,not routed,not recorded,not recorded,440df2a+,hold_recovery.rst
tree_clusters,lpm_slice,11_finish (leaf clusters of 40 within 60 um),10.6,0.0,9.3,0,0,not recorded,32237,146dc24,hold_recovery.rst
tree_clusters,lpm_top,11_finish (on the slice of tree_clusters),19.9,0.0,5.7,0,0,not recorded,19984,146dc24,hold_recovery.rst
scan_reorder,lpm_slice,11_finish (scan order by clock leaf; margins; leakage recovery),10.6,0.0,8.9,0,0,not recorded,26197,52ed1b2,hold_recovery.rst
scan_reorder,lpm_top,11_finish (scan order by clock leaf; margins; leakage recovery),20.2,0.0,6.6,0,0,not recorded,15903,52ed1b2,hold_recovery.rst
slice_swapped_throughout,lpm_top,11_finish (slice swapped to RVT beyond its worst paths; failed),-73.5,not recorded,10.4,0,0,not recorded,16500,52ed1b2+,hold_recovery.rst
grt_no_hold_margin,lpm_slice,11_finish (no hold margin on the global routes),11.7,0.0,7.6,0,0,not recorded,25510,b36e555,hold_recovery.rst
shadow_gates,lpm_slice,11_finish (shadow gates hung with the active registers),10.9,0.0,8.9,0,0,not recorded,25385,7cb8b77,hold_recovery.rst
shadow_gates,lpm_top,11_finish (on the slice of shadow_gates),20.2,0.0,7.0,0,0,not recorded,15737,7cb8b77,hold_recovery.rst
macro_aim,lpm_slice,11_finish (SRAM gates aimed at their launching registers),10.6,0.0,10.9,0,0,not recorded,25230,460485f,hold_recovery.rst
macro_aim,lpm_top,11_finish (on the slice of macro_aim),20.0,0.0,6.4,0,0,not recorded,15873,460485f,hold_recovery.rst
release_1_1_slice,lpm_slice,signoff (make signoff from a clean clone; SIGNOFF PASS),16.9,0.0,11.0,0,0,4709.7,25230,a1f820a,release_1_1.rst
release_1_1_top,lpm_top,signoff (make signoff from a clean clone; SIGNOFF PASS),23.8,0.0,6.1,0,0,3419.8,15873,a1f820a,release_1_1.rst
release_1_0_rebuilt,lpm_slice,11_finish and signoff --only clocks (clock skew 31.3 ps; port register skew 11.0 ps; databases byte-equal to release 1.0),17.8,0.0,10.2,0,0,5155.1,32500,440df2a,slice_port_skew.rst
release_1_2_eco,lpm_top,signoff (make signoff from a clean clone; ECO configuration lpm_top_eco; SIGNOFF PASS; 298 cells added; 9 removed; 0 moved; 380 nets rerouted),22.8,0.0,3.7,0,0,3467.5,16162,7a3f385,release_1_2.rst
release_1_3_first_slice,lpm_slice,signoff (make signoff from a clean clone; SIGNOFF PASS; 168 spare cells),17.5,0.0,9.3,0,0,4779.3,26179,b7ef137,release_1_3.rst
release_1_3_first_top,lpm_top,signoff (make signoff from a clean clone; SIGNOFF FAIL on clocks: 82 clock pins at 70.7 ps against 60 ps at TT; band skew 18.5 ps; 252 spare cells),23.6,0.0,5.7,0,0,3350.6,16971,b7ef137,release_1_3.rst
release_1_3_second_top,lpm_top,signoff (make signoff from a clean clone; band fence released before the tree; SIGNOFF FAIL only on the pending row of clock edges that nothing failed under; band skew 13.1 ps),24.3,0.0,5.8,0,0,3272.9,15820,d123ec2,release_1_3.rst
release_1_3_first_layout_slice,lpm_slice,signoff (make signoff SIGNOFF_RUN_FLAGS=--release from a clean clone; SIGNOFF PASS with the release bars; 168 spare cells),17.5,0.0,9.3,0,0,4779.3,26179,7512e91,release_1_3.rst
release_1_3_first_layout_top,lpm_top,signoff (make signoff SIGNOFF_RUN_FLAGS=--release from a clean clone; SIGNOFF PASS with the release bars; band fence released before the tree; band skew 13.1 ps; 252 spare cells),24.3,0.0,5.8,0,0,3272.9,15820,7512e91,release_1_3.rst
metal_eco_test_change,lpm_top,12_metal_eco (test change in tests/metal_eco on the layout of 6417381),9.4,0.0,5.8,0,0,3269.5,15974,6417381+,metal_eco.rst
release_1_3_band_spares_top,lpm_top,signoff (make signoff from a clean clone; SIGNOFF PASS; 6 whole spare groups in the band and 19 of gates; 262 spare cells; band skew 19.9 ps),23.4,0.0,5.9,0,0,3269.5,15974,6417381,release_1_3.rst
release_1_3_slice,lpm_slice,signoff (make signoff SIGNOFF_RUN_FLAGS=--release from a clean clone; SIGNOFF PASS with the release bars; 168 spare cells),17.5,0.0,9.3,0,0,4779.3,26179,62ca35b,release_1_3.rst
release_1_3_top,lpm_top,signoff (make signoff SIGNOFF_RUN_FLAGS=--release from a clean clone; SIGNOFF PASS with the release bars; spare registers in the band; band skew 19.9 ps; 262 spare cells),23.4,0.0,5.9,0,0,3269.5,15974,62ca35b,release_1_3.rst
release_1_4_eco_first,lpm_top,12_metal_eco (release 1.4 change; reused nets and stand-ins; routed on M2 to M7 without held nets),9.8,0.0,5.8,0,0,3269.5,15974,0d3b941+,metal_eco.rst
release_1_4_eco_m2m4,lpm_top,12_metal_eco (release 1.4 change on M2 to M4; nets above M4 held as special wires),-51.5,,5.8,0,0,3269.5,15974,e15fb95+,metal_eco.rst
release_1_4_eco_m2m5,lpm_top,12_metal_eco (release 1.4 change on M2 to M5; nets above M5 held as special wires),-71.3,,5.8,0,0,3269.5,15974,e15fb95+,metal_eco.rst
release_1_4_eco_m2m6_first,lpm_top,12_metal_eco (release 1.4 change on M2 to M6; AO22 stand-ins with A2 left low; frozen check PASS; 31 nets rerouted),20.3,0.0,5.8,0,0,3269.5,15974,0d3b941+,metal_eco.rst
release_1_4_eco_m2m6,lpm_top,13_finish (release 1.4 change on M2 to M6; stand-ins fixed; equivalent to the patched RTL),20.1,0.0,5.8,0,0,3269.5,15974,fe95ffa,release_1_4.rst
metal_eco_test_change_logic_one,lpm_top,13_finish (test change with a logic 1 in tests/metal_eco; 21 patch cells and a tie-high on spare_5_3),-28.5,,5.8,0,0,3269.5,15974,e281359,metal_eco.rst
slice_hold_control,lpm_slice,11_finish (scratch rebuild of 6417381; final DEF equal to release 1.3's; 5640 hold cells),10.2,,10.4,0,0,,26011,51060c8,slice_hold_cells.rst
slice_hold_gates_as_1_1,lpm_slice,11_finish (launching gates placed as in release 1.1; 5475 hold cells),10.1,,9.9,0,0,,25730,51060c8+,slice_hold_cells.rst
slice_hold_no_spares,lpm_slice,11_finish (spare groups left out; 5144 hold cells),11.1,,7.8,0,0,,25594,51060c8+,slice_hold_cells.rst
slice_hold_all_back,lpm_slice,11_finish (gate rule and spares and key_ready as in release 1.1; 4959 hold cells),10.6,,11.0,0,0,,25470,51060c8+,slice_hold_cells.rst
band_skew_control,lpm_top,11_finish (scratch rebuild of 6417381; band skew 19.9 ps),,,,0,0,,,51060c8,band_skew_spares.rst
band_skew_no_spare_registers,lpm_top,11_finish (spare registers out of the band's groups; band skew 9.8 ps),,,,0,0,,,51060c8+,band_skew_spares.rst
band_skew_no_band_groups,lpm_top,11_finish (no spare group in the band; band skew 14.5 ps),,,,0,0,,,51060c8+,band_skew_spares.rst
release_1_4_clean_slice,lpm_slice,signoff (make signoff from a clean clone; SIGNOFF PASS; final DEF equal to release 1.3's),17.5,0.0,9.3,0,0,4779.3,26179,55f1c50,release_1_4.rst
release_1_4_clean_top,lpm_top,signoff (make signoff from a clean clone; SIGNOFF PASS; release 1.3's top rebuilt with its checksums),23.4,0.0,5.9,0,0,3269.5,15974,55f1c50,release_1_4.rst
release_1_4_clean_eco,lpm_top,signoff lpm_top_metal_eco (make signoff from a clean clone; SIGNOFF PASS; 0 cells changed; 31 nets rerouted; frozen layers unchanged; band skew 19.8 ps),23.0,0.0,5.9,0,0,3269.5,15974,55f1c50,release_1_4.rst
release_1_4_release_eco,lpm_top,signoff lpm_top_metal_eco --release (on the clean run's build; SIGNOFF PASS with the release bars; record 20 of 20),23.0,0.0,5.9,0,0,3269.5,15974,54213d4,release_1_4.rst
trial_1_5_slice_place,lpm_slice,06_place (625 ps; release 1.4's function with release 1.3's rules),18.2,0.0,not timed (ideal clocks),not routed,not routed,4219.4,20288,f8a51b0+,release_1_5.rst
trial_1_5_slice_tree,lpm_slice,07_cts (625 ps trial),0.1,0.0,1.4,not routed,not routed,4683.0,24614,f8a51b0+,release_1_5.rst
trial_1_5_slice_grt,lpm_slice,08_global_route (625 ps trial; the ECO then ran out of hold buffers),-7.4,-17.8,0.3,0,not routed,4766.7,25870,f8a51b0+,release_1_5.rst
trial_1_5_top_place,lpm_top,06_place (625 ps trial on release 1.3's slice views),29.8,0.0,not timed (ideal clocks),not routed,not routed,3003.1,13672,f8a51b0+,release_1_5.rst
trial_1_5_top_tree,lpm_top,07_cts (625 ps trial on release 1.3's slice views),-26.4,-416.0,3.2,not routed,not routed,3199.2,14383,f8a51b0+,release_1_5.rst
build1_1_5_slice_tree,lpm_slice,07_cts (new budgets and clock rules; index compare -45.0 ps),-45.0,-619.9,0.8,not routed,not routed,4701.0,25045,3a5c296+,release_1_5.rst
build2_1_5_slice,lpm_slice,11_finish (index compare tree; keys' minimum 10 ps),10.2,0.0,9.0,0,0,4933.8,27666,3a5c296+,release_1_5.rst
build2_1_5_top_place,lpm_top,06_place (enable buffers outside the band's fence; spare groups displaced),-898.1,-9669.5,not timed (ideal clocks),not routed,not routed,2988.1,13461,3a5c296+,release_1_5.rst
build2_1_5_top,lpm_top,11_finish (floorplan check failed on the spares' reach),11.4,0.0,9.9,0,0,3240.2,15760,3a5c296+,release_1_5.rst
build3_1_5_top,lpm_top,11_finish (enable buffers in their sinks' fence; floorplan check passed),12.2,0.0,6.1,0,0,3225.5,16107,3a5c296+,release_1_5.rst
release_1_5_clean_slice,lpm_slice,signoff (make signoff from a clean clone; SIGNOFF PASS at 625 ps),4.6,0.0,8.8,0,0,4933.8,27666,06687e8,release_1_5.rst
release_1_5_clean_top,lpm_top,signoff (make signoff from a clean clone; SIGNOFF PASS at 625 ps; band straps 7.2 um; flat +10.2 / +5.7 ps),18.2,0.0,5.7,0,0,3262.4,15638,06687e8,release_1_5.rst
release_1_5_release_slice,lpm_slice,signoff --release (on the clean run's build; SIGNOFF PASS with the release bars; 29 passed),4.6,0.0,8.8,0,0,4933.8,27666,016ac24,release_1_5.rst
release_1_5_release_top,lpm_top,signoff --release (on the clean run's build; SIGNOFF PASS with the release bars; 30 passed),18.2,0.0,5.7,0,0,3262.4,15638,016ac24,release_1_5.rst
