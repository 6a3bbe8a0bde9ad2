run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_synth_1,14f6aa0+uncommitted,trf_tile,synthesis,-133.2,-17368.0,,,,1904.7,9170,first synthesis; 4636 flops; 258 clock gates; ideal clock and no wires
top_synth_1,14f6aa0+uncommitted,trf_top,synthesis,25.4,0.0,,,,1257.7,6866,first synthesis; 8 tile black boxes among the cells; 3537 flops; 10 clock gates
tile_place_1,14f6aa0+uncommitted,trf_tile,6_place,-54.2,-13093.8,-11.0,,,2308.0,9861,432 rows (39.15 x 118.80 um); ideal clocks; only port paths miss
tile_cts_1,14f6aa0+uncommitted,trf_tile,7_cts,-183.7,-27329.1,-65.7,,,2764.4,13054,432 rows; input clock gates and port paths miss; hold repair hit its buffer cap
tile_place_2,14f6aa0+uncommitted,trf_tile,6_place,-57.9,-13504.6,-10.8,,,2300.4,9804,333 rows (50.17 x 92.07 um); ideal clocks; only port paths miss
tile_cts_2,14f6aa0+uncommitted,trf_tile,7_cts,-156.2,-25451.9,-54.6,,,2744.3,12862,333 rows; func at SS; hold at FF -33.9
tile_groute_2,14f6aa0+uncommitted,trf_tile,8_global_route,-161.7,-35324.3,1.0,10,,2851.4,14186,10 gcell edges over adjusted capacity with free tracks
tile_final_2,14f6aa0+uncommitted,trf_tile,9_final,-152.8,-33613.5,-5.0,,0,2851.4,14186,extracted; func at SS and FF; 531 setup ends all at ports; GDS and views written
tile_place_3,14f6aa0+uncommitted,trf_tile,6_place,-64.4,-16901.8,1.7,,,2356.7,10475,333 rows; a buffer at every port; ideal clocks; only port paths miss
tile_final_3,14f6aa0+uncommitted,trf_tile,9_final,-197.5,-54706.8,-1.7,10,0,2945.2,15065,hold buffer cap 40%; sign-off slack -207.1 ps setup and -2.6 ps hold (2 scan hops); electrical passes
tile_synth_2,14f6aa0+uncommitted,trf_tile,synthesis,-136.1,-20263.3,,,,1910.4,9139,RTL without the writeback input clock gate; 4636 flops; 257 clock gates
tile_place_4,14f6aa0+uncommitted,trf_tile,6_place,-46.2,-13762.2,2.3,,,2365.2,10452,333 rows (50.27 x 92.07 um); ideal clocks; only port paths miss
tile_final_4,14f6aa0+uncommitted,trf_tile,9_final,-193.0,-42577.4,-0.2,,0,2866.4,14068,sign-off slack -182.2 ps setup (ld_valid to load clock gate) and -5.1 ps hold (1 input)
top_grid_1,14f6aa0+uncommitted,trf_top,2_power,,,,,,,,die 429.41 x 119.07 um; M8 and M9 2.0 um pairs every 6.25 um; M5 every 5.4 um; estimated drop 0.98% VDD and 1.07% VSS at 72.8 mW
top_place_1,14f6aa0+uncommitted,trf_top,6_place,68.5,0.0,4.6,10,,1987.8,12363,func at SS with tile views; ideal clocks; 10 south band gcell edges over adjusted capacity with free tracks
tile_synth_3,14f6aa0+uncommitted,trf_tile,synthesis,-128.7,-20311.8,,,,1950.6,10065,RTL without input clock gates; 256 clock gates; 338 buffers
tile_place_5,14f6aa0+uncommitted,trf_tile,6_place,41.8,0.0,0.6,,,2373.8,10776,51.14 x 92.07 um; tile port budget 200 ps (input and output delay 770 ps)
tile_final_5,14f6aa0+uncommitted,trf_tile,9_final,-7.5,-10.0,1.0,,0,2948.0,15666,sign-off slack -12.7 ps setup (10 ends; wb_rep_valid select) and +1.1 ps hold; electrical passes
top_cts_1,14f6aa0+uncommitted,trf_top,7_cts,4.5,0.0,5.0,,,3163.5,18052,tile views of 23:06; tree meets the tiles' latest registers; 5209 hold buffers
top_cts_2,14f6aa0+uncommitted,trf_top,7_cts,6.6,0.0,8.3,,,2846.6,14734,tile clock pins one to three BUFx4 later; 2103 hold buffers
top_route_1,14f6aa0+uncommitted,trf_top,8_route,,,,2,395,,,all violations at die-edge M5 pins under the band straps
top_final_1,14f6aa0+uncommitted,trf_top,9_final,-25.8,-138.4,2.9,4,0,2822.6,23010,tile views of 23:33; repair_design on global routes added 4004 buffers
top_final_2,14f6aa0+uncommitted,trf_top,9_final,39.9,0.0,2.2,4,0,2404.9,16226,hold repaired on extracted wires; rows in channels; partial sign-off passes
top_final_3,76f1203+uncommitted,trf_top,9_final,28.9,0.0,2.3,15,0,2538.7,17057,rows between the bands blocked; whole sign-off: 28 passed; drop 0.75% VSS; only the stale pending ir row fails
tile_signoff_1,3dd01be,trf_tile,signoff,3.8,0.0,4.2,,0,2922.6,16004,whole sign-off SIGNOFF PASS; drop 0.33%; 4.04 mW
top_signoff_3,82bd833,trf_top,signoff,66.8,0.0,0.4,15,0,2538.7,17057,whole sign-off SIGNOFF PASS with eight tiles; drop 0.75%; 43.6 mW; flat func SS +26.2 ps
top_band_e1,912d88b+uncommitted,trf_top,8_global_route,-47.5,,-5.3,25,,,17099,south band 22.68 um; edges over the fixed capacity; all M2
top_band_e2,912d88b+uncommitted,trf_top,8_global_route,-39.0,,-1.0,14,,,17012,e1 with two M6 pairs in the band
top_band_e3,912d88b+uncommitted,trf_top,8_global_route,-78.0,,-6.6,2,,,17570,six rows below the tiles' halo free of cells
top_band_e4,912d88b+uncommitted,trf_top,8_global_route,-54.7,,-2.7,14,,,17212,e1 and e3; misses in the gcell row shared with the tiles
top_band_e5,912d88b+uncommitted,trf_top,8_global_route,-32.4,,-2.4,321,,,17121,router adjustment 0.4 on the band's upper 4 um
top_band_e6,912d88b+uncommitted,trf_top,8_global_route,-63.6,,-2.0,0,,,17532,e3 and router adjustment 0.3 on M2; kept
top_band_e7,912d88b+uncommitted,trf_top,8_global_route,-36.3,,-4.9,2,,,18593,e3 with eight rows
top_band_e8,912d88b+uncommitted,trf_top,8_global_route,-72.6,,-1.9,5,,,17235,e1 e3 and the M2 adjustment
tile_signoff_2,ad5ee14,trf_tile,signoff,3.8,0.0,4.2,,0,2922.6,16004,whole sign-off SIGNOFF PASS on the current lock; layout identical to 3dd01be; model_cases in gate-level simulation
top_signoff_4,ad5ee14,trf_top,signoff,20.9,0.0,0.9,0,0,2576.6,17625,whole sign-off SIGNOFF PASS with eight tiles; south band 0 edges over; drop and power in runs/signoff.csv
tile_release_1,2615530,trf_tile,signoff --release,3.8,0.0,4.2,,0,2922.6,16004,SIGNOFF PASS 29 checks; layout of ad5ee14
top_release_1,2615530,trf_top,signoff --release,20.9,0.0,0.9,0,0,2576.6,17625,SIGNOFF PASS 31 checks; layout of ad5ee14
release_1_0,1294959,both,make release,3.8,0.0,0.9,0,0,,145657,clean checkout and empty build; 47 min 19 s; both whole runs pass their record check; git status clean after
tile_signoff_3,272dee7,trf_tile,signoff,5.3,0.0,6.7,,0,2432.8,11253,whole sign-off SIGNOFF PASS 28 checks with --record; release 1.1 layouts; 3.515 mW; clock 78 buffers and 256 leaf clock gates; 446 hold cells
top_signoff_5,272dee7,trf_top,signoff,12.5,0.0,6.9,1,0,2503.5,16187,whole sign-off SIGNOFF PASS 30 checks with --record; block 39.20 mW; 120 leaf clock gate copies; south band 1 M3 edge over (listed)
rebuild_8df3a20,8df3a20,both,make release,5.3,0.0,6.7,1,0,,106219,clean checkout and empty build; 50 min 31 s; both whole runs pass with their record check; generated tables and pictures rewritten from the 1.1 layouts
tile_release_2,8df3a20,trf_tile,signoff --release,5.3,0.0,6.7,,0,2432.8,11253,SIGNOFF PASS 29 checks; layout of the clean-checkout build of 8df3a20
top_release_2,8df3a20,trf_top,signoff --release,12.5,0.0,6.9,1,0,2503.5,16187,SIGNOFF PASS 31 checks; layout of the clean-checkout build of 8df3a20; project row top_south_band open
tile_signoff_4,c4ff641,trf_tile,signoff,5.3,0.0,6.7,,0,2432.8,11253,whole sign-off SIGNOFF PASS 28 checks with --record in the clean-checkout make release; layout as tile_signoff_3; 3.515 mW
top_signoff_6,c4ff641,trf_top,signoff,9.0,0.0,6.6,0,0,2502.7,16175,"whole sign-off SIGNOFF PASS 30 checks with --record in the clean-checkout make release; band re-routed in 3 rounds, no edge over; block 39.207 mW"
release_1_1,c4ff641,both,make release,5.3,0.0,6.6,0,0,,106207,clean checkout and empty build; make release THREADS=4 SIGNOFF_ARGS=--record; 54 min 13 s; both whole runs SIGNOFF PASS (tile_signoff_4 and top_signoff_6)
tile_release_3,c4ff641,trf_tile,signoff --release,5.3,0.0,6.7,,0,2432.8,11253,SIGNOFF PASS 29 checks; layout of the clean-checkout build of c4ff641
top_release_3,c4ff641,trf_top,signoff --release,9.0,0.0,6.6,0,0,2502.7,16175,SIGNOFF PASS 31 checks; layout of the clean-checkout build of c4ff641; signoff/pending empty
tile_spares_0,1dfad66,trf_tile,final,-2.1,-5.1,-0.3,,,,,flow timing; spare rows at 0.06 to 0.94 among the input registers; port paths short by 2.1 ps after hold buffers (runs/spares_1_2.rst)
tile_spares_C,1dfad66,trf_tile,final,5.4,0.0,4.1,,,,11436,flow timing; spare rows at 0.12 to 0.94; kept
top_spares_1,1dfad66+uncommitted,trf_top,final,9.7,0.0,8.0,,,,,flow timing; north clusters pushed out of the operand fences; reach 55.6 um against 35
top_spares_2,1dfad66,trf_top,final,11.1,0.0,4.8,0,,,16917,flow timing; north clusters in the fences; reach 30.6 um; band 0 edges over
tile_signoff_5,1dfad66,trf_tile,signoff,6.8,0.0,5.1,,0,2457.1,11436,whole sign-off SIGNOFF PASS 29 checks on the layout of tile_spares_C; 3.490 mW
top_signoff_7,1dfad66,trf_top,signoff,17.8,0.0,4.6,0,0,2515.2,16917,whole sign-off SIGNOFF PASS 31 checks on the layout of top_spares_2; block 39.213 mW
eco_trial_1,3d2abe4+uncommitted,trf_top_eco1,eco,-534.6,-6453.2,4.9,,,,16917,decode from the ports on the nearest spare of each exact kind (runs/eco_1_2_1.rst)
eco_trial_2,3d2abe4,trf_top_eco1,eco,-197.7,-2645.8,4.9,,,,16917,"cells by function, register OR cells first, buffer tree; kept"
eco_trial_3,3d2abe4+uncommitted,trf_top_eco1,eco,-344.3,-4976.1,4.9,,,,16917,decode from the shared target-valid net
eco_trial_4,3d2abe4+uncommitted,trf_top_eco1,eco,-194.8,-2337.5,8.2,,,,16917,trial 2 on a 1.2 top with 40 ps setup room at both register groups; 1.2 setup fell to +4.0 ps; not kept
eco_signoff_1,3d2abe4,trf_top_eco1,signoff,-161.0,-2066.0,4.6,,0,2515.2,16917,whole sign-off SIGNOFF FAIL: slack (16 endpoints) and record (no row yet); frozen 7/7 with 0 cells added and 62 nets rerouted; equiv and rtl pass; 39.219 mW
tile_signoff_6,c56e7d9,trf_tile,signoff,6.8,0.0,5.1,,0,2457.1,11436,whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release of c56e7d9; layout equal to tile_signoff_5; 3.490 mW; clock 0.748 mW
top_signoff_8,c56e7d9,trf_top,signoff,17.8,0.0,4.6,0,0,2515.2,16917,whole sign-off SIGNOFF PASS 29 checks with --record in the clean-checkout make release of c56e7d9; layout equal to top_signoff_7; block 39.213 mW
eco_signoff_2,c56e7d9,trf_top_eco1,signoff,-161.0,-2066.0,4.6,,0,2515.2,16917,whole sign-off SIGNOFF OPEN 29 checks with --record in the clean-checkout make release; slack listed; frozen with 0 cells added and 62 nets rerouted; 39.219 mW
release_1_2,c56e7d9,both,make release,6.8,0.0,4.6,0,0,,108413,"clean checkout and empty build; make release THREADS=8 SIGNOFF_ARGS=--record; sign-off runs in 54 min 26 s (tile_signoff_6 PASS; top_signoff_8 PASS; eco_signoff_2 OPEN); own checks stopped on spare outputs and spare flops, fixed in f4b8486, 93ac3e1 and 888456d and run on the same build (runs/release_1_2.rst)"
eco_1_2_1_first,c56e7d9,trf_top_eco1,make release,-161.0,-2066.0,4.6,16,0,2515.2,16917,1.2.1 on the release build: SIGNOFF OPEN on slack; masks M2 to M7 and V1 to V6 only; south band 16 edges over on the change's global routes (listed)
tile_release_4,c56e7d9,trf_tile,signoff --release,6.8,0.0,5.1,,0,2457.1,11436,SIGNOFF PASS 28 checks; layout of the clean-checkout build of c56e7d9
top_release_4,c56e7d9,trf_top,signoff --release,17.8,0.0,4.6,0,0,2515.2,16917,SIGNOFF PASS 30 checks; layout of the clean-checkout build of c56e7d9; pending rows of 1.2.1 are not the top's
tile_signoff_7,da4ad5a,trf_tile,signoff,6.8,0.0,5.1,,0,2457.1,11436,whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release of da4ad5a; stream equal to tile_signoff_6; 3.490 mW; clock 0.748 mW
top_signoff_9,da4ad5a,trf_top,signoff,17.8,0.0,4.6,0,0,2515.2,16917,whole sign-off SIGNOFF PASS 29 checks with --record in the clean-checkout make release of da4ad5a; stream equal to top_signoff_8; block 39.213 mW
eco_signoff_3,da4ad5a,trf_top_eco1,signoff,12.1,0.0,4.5,0,0,2515.2,16917,whole sign-off SIGNOFF PASS 30 checks with --record in the clean-checkout make release of da4ad5a; second form; frozen with 0 cells added removed resized or moved and 85 nets rerouted; 39 spares; block 39.219 mW
eco_release_1,da4ad5a,trf_top_eco1,signoff --release,12.1,0.0,4.5,0,0,2515.2,16917,SIGNOFF PASS 31 checks within the clean-checkout make release of da4ad5a (make eco-release)
eco_1_2_1,da4ad5a,both,make release,12.1,0.0,4.5,0,0,,108413,clean checkout and empty build; make release THREADS=8 SIGNOFF_ARGS=--record; exit 0 in 56 min 16 s; tile_signoff_7 PASS; top_signoff_9 PASS; eco_signoff_3 PASS; eco_release_1 PASS; band: 0 edges over crossed by the change (16 over on the 1.2 guides); flat func SS +11.16 ps and FF hold +6.78 ps on 1.2.1 (runs/release_1_2_1.rst)
grade_paths_1,ca19d40+uncommitted,both,timing at 869 ps,-115.4,,,,,,,"1.2 layouts (tile_signoff_7, top_signoff_9) at the grade's constraints, SS func: tile -48.4 ps (90 endpoints), top -115.4 ps (493), flat -113.6 ps (1199); 1.2.1 top -121.6 ps (520) and flat -119.8 ps (1331) added later by make grade-paths (runs/grade_1g15_paths.rst)"
tile_1g15_layout_1,4097b1b+uncommitted,trf_tile_1g15,final,-0.2,0.0,4.4,,,,,"flow timing; synthesis at 869 ps with RVT, LVT and SLVT; core width from area gave 50.652 um and the top's pins fell outside its die"
tile_1g15_layout_2,4097b1b+uncommitted,trf_tile_1g15,final,14.0,0.0,4.9,,,,11501,flow timing; core fixed at 912 sites; 1043 SLVT cells; Liberty mean leakage 3.25 times 1.2's
top_1g15_layout_2,4097b1b+uncommitted,trf_top_1g15,final,13.1,0.0,8.2,,,,16507,flow timing; SLVT fill cells; 2831 SLVT cells; Liberty mean leakage 5.3 times 1.2's
tile_1g15_partial_1,4097b1b+uncommitted,trf_tile_1g15,signoff --only slack electrical clocks,6.7,,-6.6,,,,,"layout 3 (threshold recovery at 10 ps): hold in mode shift failed on the replay bus; clock edge 63.6 ps at TT on one bank row, over 60"
top_1g15_partial_1,4097b1b+uncommitted,trf_top_1g15,signoff --only slack electrical clocks,3.0,,5.3,,,,,layout 3: slack and clocks passed
tile_1g15_partial_2,4097b1b+uncommitted,trf_tile_1g15,signoff --only slack electrical clocks,12.9,,4.5,,,,,"layout 4: stronger gate cell on rows over 80 um; clock edge 68.6 ps at TT on 5 pins, failed"
top_1g15_partial_2,4097b1b+uncommitted,trf_top_1g15,signoff --only slack electrical clocks,-1.1,,3.6,,,,,layout 4: recovery on an extraction made before the save read the top 6.5 ps better than the final one; setup failed
tile_1g15_partial_3,4097b1b+uncommitted,trf_tile_1g15,signoff --only slack electrical clocks,11.2,,5.6,,,,,"layout 5: buffers below 14 gates over 70 um; slack, electrical and clocks passed"
top_1g15_partial_3,4097b1b+uncommitted,trf_top_1g15,signoff --only slack electrical clocks,7.8,,5.9,,,,,"layout 5: recovery on the routed stage's last extraction at 15 ps, routed margin 25 ps; passed"
tile_1g15_signoff_1,02106dc+uncommitted,trf_tile_1g15,signoff,11.2,0.0,5.6,,0,2457.9,11432,"whole sign-off with --record, layout 5/6 tile: SIGNOFF PASS 28 checks; 4.161 mW; leakage 0.0332 mW"
tile_1g15_release_1,f16381b,trf_tile_1g15,signoff --release,11.2,0.0,5.6,,0,2457.9,11432,release bars on the same tile: SIGNOFF PASS 29 checks
top_1g15_signoff_1,02106dc+uncommitted,trf_top_1g15,signoff,7.8,0.0,5.9,0,0,2571.9,16725,"whole sign-off with --record, layout 5: SIGNOFF PASS 30 checks; block 46.372 mW; final guides put 3 south-band edges over"
top_1g15_band_1,6cda5e6+uncommitted,trf_top_1g15,route,,,,,,,,"reroute of the nets across over band edges, derated, in three rounds: 26, 40 and 69 edges over; dropped"
top_1g15_signoff_2,f16381b,trf_top_1g15,signoff,8.7,0.0,5.9,0,0,2571.9,16725,"whole sign-off with --record, layout 6 (repair routed afresh with the band rounds): SIGNOFF PASS 30 checks; block 46.324 mW; 0 band edges over on the final guides; flat +1.24/+6.0 ps"
release_1_3_first,fc20d9f,both,make release,,,,,,,,"clean checkout and empty build; 1.2 and 1.2.1 rebuilt and signed off (tile_signoff, top_signoff and eco_signoff PASS, own checks and eco-release passed, streams equal to the recorded SHA-256); stopped after 52 min at the grade tile's run, since sign-off refuses --release together with --record (fixed in 7cc0d3a)"
tile_signoff_8,7cc0d3a,trf_tile,signoff,6.8,0.0,5.1,,0,2457.1,11436,"whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release of 7cc0d3a; stream and figures equal to tile_signoff_7"
top_signoff_10,7cc0d3a,trf_top,signoff,17.8,0.0,4.6,0,0,2515.2,16917,"whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream and figures equal to top_signoff_9; block 39.213 mW"
eco_signoff_4,7cc0d3a,trf_top_eco1,signoff,12.1,0.0,4.5,0,0,2515.2,16917,"whole sign-off SIGNOFF PASS 30 checks with --record in the same make; stream equal to eco_signoff_3; block 39.219 mW"
eco_release_2,7cc0d3a,trf_top_eco1,signoff --release,12.1,0.0,4.5,0,0,2515.2,16917,"SIGNOFF PASS 31 checks in the same make (make eco-release)"
tile_1g15_signoff_2,7cc0d3a,trf_tile_1g15,signoff,11.2,0.0,5.6,,0,2457.9,11432,"whole sign-off SIGNOFF PASS 27 checks with --record in the same make; 4.161 mW; clock 0.917 mW; leakage 0.0332 mW; stream 8f55d91c equal to a second clean build"
top_1g15_signoff_3,7cc0d3a,trf_top_1g15,signoff,8.7,0.0,5.9,0,0,2571.9,16725,"whole sign-off SIGNOFF PASS 29 checks with --record in the same make; block 46.324 mW; leakage 0.1679 mW; stream 36840e8e equal to a second clean build"
tile_1g15_release_2,7cc0d3a,trf_tile_1g15,signoff --release,11.2,0.0,5.6,,0,2457.9,11432,"release bars SIGNOFF PASS 28 checks in the same make"
top_1g15_release_1,7cc0d3a,trf_top_1g15,signoff --release,8.7,0.0,5.9,0,0,2571.9,16725,"release bars SIGNOFF PASS 30 checks in the same make"
release_1_3,7cc0d3a,both,make release,8.7,0.0,5.6,0,0,,108189,"clean checkout and empty build; make release THREADS=8 SIGNOFF_ARGS=--record; exit 0 in 85 min 6 s; 1.2, 1.2.1 and the 1.15 GHz grade signed off (runs above); grade flat func SS +1.24 ps, FF hold +6.0 ps; skew 22.8/33.2 ps; drop 1.134%; band 0 over on the final guides; leakage 1.09/1.76/1.28 times 1.2's; top Liberty within 2.63 ps of flat; pins equal to 1.0; census 108,189; only two new pictures left git status unclean (runs/grade_1g15.rst)"
tile_1g15_layout_3,683d3fa+uncommitted,trf_tile_1g15,signoff,3.2,0.0,5.1,,0,,,"release 1.4 layout row 2 (input registers gated in 16-flop groups by pin slice, gate flops pulled within 40 um, ICG*DC barred): whole run without --record, all checks but rebuilt and record pass; 3.471 mW; leakage 0.0400 mW, 140 SLVT cells"
tile_1g15_layout_4,683d3fa+uncommitted,trf_tile_1g15,signoff,6.2,0.0,8.6,,0,,,"release 1.4 layout row 5 (held write select, wb_new_* 40 ps minimum): whole run without --record; 3.422 mW; leakage 0.0410 mW"
tile_1g15_layout_5,01bf01e+uncommitted,trf_tile_1g15,signoff,19.6,0.0,6.9,,0,,,"release 1.4 layout row 9 (writeback valids 619 ps): whole run without --record; 3.283 mW; leakage 0.0350 mW (limit 0.0349)"
tile_1g15_layout_6,47003ac,trf_tile_1g15,signoff,14.8,0.0,6.9,,0,2415.5,10771,"release 1.4 layout row 11 (tile recovery at 10 ps): whole run without --record, 28 checks pass, record fails as expected; 3.276 mW; leakage 0.0327 mW; 13 SLVT cells"
top_1g15_layout_3,47003ac,trf_top_1g15,signoff,11.1,0.0,5.7,0,0,,,"release 1.4 layout row 11 against tile_1g15_layout_6: whole run without --record; levels and record fail as expected without the tile's record; block 39.119 mW; top leakage 0.1963 mW; flat +8.23/+5.9 ps; top skew SS 51.2 ps"
tile_1g15_layout_7,227f722+uncommitted,trf_tile_1g15,signoff,10.5,0.0,5.1,,0,,,"release 1.4 layout row 13 (replay valid at the gate enable, new writeback at the test enable): whole run without --record; 3.420 mW with 80 tree buffers; leakage 0.0310 mW; not kept"
tile_signoff_9,509eac9,trf_tile,signoff,6.8,0.0,5.1,,0,2457.1,11436,"whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release of 509eac9; stream 22add86d and figures equal to tile_signoff_8"
top_signoff_11,509eac9,trf_top,signoff,17.8,0.0,4.6,0,0,2515.2,16917,"whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream a0f371aa and figures equal to top_signoff_10; block 39.213 mW"
eco_signoff_5,509eac9,trf_top_eco1,signoff,12.1,0.0,4.5,0,0,2515.2,16917,"whole sign-off SIGNOFF PASS 30 checks with --record in the same make; stream f5bc22c0 equal to eco_signoff_4; block 39.219 mW"
eco_release_3,509eac9,trf_top_eco1,signoff --release,12.1,0.0,4.5,0,0,2515.2,16917,"SIGNOFF PASS 31 checks in the same make (make eco-release)"
tile_1g15_signoff_3,509eac9,trf_tile_1g15,signoff,14.8,0.0,6.9,,0,2415.5,10771,"release 1.4: whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release; 3.276 mW; clock network 0.717 mW (53 tree buffers); leakage 0.0327 mW; stream 3f84b24a equal to a second clean build"
top_1g15_signoff_4,509eac9,trf_top_1g15,signoff,11.1,0.0,5.7,0,0,2510.4,16316,"release 1.4: whole sign-off SIGNOFF PASS 29 checks with --record in the same make; block 39.119 mW; top's own 12.914 mW; leakage 0.1963 mW (open in signoff/pending); stream e38356e9 equal to a second clean build"
tile_1g15_release_3,509eac9,trf_tile_1g15,signoff --release,14.8,0.0,6.9,,0,2415.5,10771,"release bars SIGNOFF PASS 28 checks in the same make"
top_1g15_release_2,509eac9,trf_top_1g15,signoff --release,11.1,0.0,5.7,0,0,2510.4,16316,"release bars SIGNOFF PASS 30 checks in the same make"
release_1_4,509eac9,both,make release,11.1,0.0,5.7,0,0,,102484,"clean checkout and empty build and HOME; make release THREADS=8 SIGNOFF_ARGS=--record; exit 0 in 109 min 4 s; 1.2, 1.2.1 and the 1.15 GHz grade SIGNOFF PASS (runs above); 1.2/1.2.1 streams equal to the recorded SHA-256; grade flat func SS +8.23 ps (writeback port data to tile 0), FF hold +5.9 ps; skew tile 16.4 ps, top 51.2 ps SS (open); drop 1.151%; band 0 over on the final guides; block 39.119 mW; leakage tile 0.0327, top 0.1963 (open), block 0.4580 mW (open); top Liberty within 2.10 ps of flat; pins equal to 1.0; census 102,484; git status after the make showed only runs/signoff.csv and the run names in doc/generated"
tile_signoff_10,4512ac7,trf_tile,signoff,6.8,0.0,5.1,,0,2457.1,11436,"whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release of 4512ac7; stream 22add86d and figures equal to tile_signoff_9"
top_signoff_12,4512ac7,trf_top,signoff,17.8,0.0,4.6,0,0,2515.2,16917,"whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream a0f371aa and figures equal to top_signoff_11; block 39.213 mW"
eco_signoff_6,4512ac7,trf_top_eco1,signoff,12.1,0.0,4.5,0,0,2515.2,16917,"whole sign-off SIGNOFF PASS 30 checks with --record in the same make; stream f5bc22c0 equal to eco_signoff_5; block 39.219 mW"
eco_release_4,4512ac7,trf_top_eco1,signoff --release,12.1,0.0,4.5,0,0,2515.2,16917,"SIGNOFF PASS 31 checks in the same make (make eco-release)"
tile_1g15_signoff_4,4512ac7,trf_tile_1g15,signoff,14.8,0.0,6.9,,0,2415.5,10771,"release 1.4.1: whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release; the tile of 1.4 (stream 3f84b24a); 3.276 mW; leakage 0.0327 mW"
top_1g15_signoff_5,4512ac7,trf_top_1g15,signoff,6.0,0.0,5.3,0,0,2497.4,16310,"release 1.4.1: whole sign-off SIGNOFF PASS 29 checks with --record in the same make; block 39.093 mW; top's own 12.888 mW; leakage top 0.1076 mW, block 0.3694 mW; stream 66c556c4 equal to a second clean build"
tile_1g15_release_4,4512ac7,trf_tile_1g15,signoff --release,14.8,0.0,6.9,,0,2415.5,10771,"release bars SIGNOFF PASS 28 checks in the same make"
top_1g15_release_3,4512ac7,trf_top_1g15,signoff --release,6.0,0.0,5.3,0,0,2497.4,16310,"release bars SIGNOFF PASS 30 checks in the same make"
release_1_4_1,4512ac7,both,make release,6.0,0.0,5.3,0,0,,102486,"clean checkout and empty build and HOME; make release THREADS=8 SIGNOFF_ARGS=--record; exit 0 in 100 min 11 s; 1.2, 1.2.1 and the 1.15 GHz grade SIGNOFF PASS (runs above); 1.2/1.2.1 streams equal to the recorded SHA-256; grade tile 3f84b24a (1.4's), top 66c556c4, both equal in a second clean clone; grade flat func SS +9.48 ps (inside tile 6), FF hold +7.14 ps; skew tile 16.4 ps, top 49.7 ps SS, 33.8 ps FF; drop 1.068%; band 0 over on the final guides; block 39.093 mW; leakage tile 0.0327, top 0.1076, block 0.3694 mW; SLVT 0.1/0.9/0.2%; top Liberty within 1.58 ps of flat; pins equal to 1.0; census 102,486; signoff/pending removed; git status after the make showed only runs/signoff.csv and the grade top's picture"
release_1_4_check,509eac9,both,make tile-1g15 top-1g15,,,,,,,,"clean clone of release 1.4's commit with an empty build folder and HOME, THREADS=8: grade streams 3f84b24a (tile) and e38356e9 (top), equal to release_1_4's"
tile_2_0_layout_1,9de5459,trf_tile,signoff,5.4,0.0,7.7,,0,2423.5,10816,"release 2.0 first 1.0 GHz layout of the one RTL from a working copy without threshold recovery; whole run SIGNOFF FAIL on rebuilt and record only (no views committed); 2.793 mW; leakage 0.0377 mW over the 0.0320 target"
top_2_0_layout_1,9de5459,trf_top,signoff,37.1,0.0,3.4,0,0,,16925,"release 2.0 first 1.0 GHz top from the same working copy; SIGNOFF FAIL on rebuilt, levels (tile's verdict) and record only; block 33.524 mW; top's own leakage 0.1014 mW over 0.1004; flat func SS +33.18 ps, FF hold +6.2 ps"
tile_2_0_layout_2,f0c6ae5,trf_tile,signoff,5.4,0.0,7.7,,0,2423.5,10816,"second layout: threshold recovery at 10 ps (1,074 of 1,162 L cells to R); SIGNOFF FAIL on rebuilt and record only; 2.769 mW; leakage 0.0304 mW"
top_2_0_layout_2,f0c6ae5,trf_top,signoff,13.5,0.0,1.8,0,0,2543.5,16917,"second layout: top recovery at 15 ps; SIGNOFF FAIL on rebuilt, levels and record only; block 33.342 mW; top's own 11.188 mW, leakage 0.0597 mW; flat +12.24 / +6.6 ps; spread 17.4 / 44.3 ps SS; streams 993a6c54 / ae0cbd52 as the release"
tile_signoff_11,bbe15cb,trf_tile,signoff,5.4,0.0,7.7,,0,2423.5,10816,"release 2.0 at 1.0 GHz: whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release; stream 993a6c54; 2.769 mW; leakage 0.0304 mW"
top_signoff_13,bbe15cb,trf_top,signoff,13.5,0.0,1.8,0,0,2543.5,16917,"release 2.0 at 1.0 GHz: whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream ae0cbd52; block 33.342 mW; top's own 11.188 mW; leakage top 0.0597, block 0.3027 mW"
tile_release_5,bbe15cb,trf_tile,signoff --release,5.4,0.0,7.7,,0,2423.5,10816,"release bars SIGNOFF PASS 28 checks in the same make"
top_release_5,bbe15cb,trf_top,signoff --release,13.5,0.0,1.8,0,0,2543.5,16917,"release bars SIGNOFF PASS 30 checks in the same make"
tile_1g15_signoff_5,bbe15cb,trf_tile_1g15,signoff,14.8,0.0,6.9,,0,2415.5,10771,"release 2.0 at 1.15 GHz from the one RTL: whole sign-off SIGNOFF PASS 27 checks with --record in the same make; stream 3f84b24a (1.4.1's); 3.276 mW; leakage 0.0327 mW"
top_1g15_signoff_6,bbe15cb,trf_top_1g15,signoff,6.0,0.0,5.3,0,0,2497.4,16310,"release 2.0 at 1.15 GHz: whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream 66c556c4 (1.4.1's); block 39.093 mW"
tile_1g15_release_5,bbe15cb,trf_tile_1g15,signoff --release,14.8,0.0,6.9,,0,2415.5,10771,"release bars SIGNOFF PASS 28 checks in the same make"
top_1g15_release_4,bbe15cb,trf_top_1g15,signoff --release,6.0,0.0,5.3,0,0,2497.4,16310,"release bars SIGNOFF PASS 30 checks in the same make"
release_2_0,bbe15cb,both,make release,6.0,0.0,1.8,0,0,,103453,"clean checkout and empty build and HOME; make release THREADS=8 SIGNOFF_ARGS=--record; exit 0 in 85 min 15 s; trf_tile SIGNOFF PASS, trf_top SIGNOFF PASS, trf_tile_1g15 SIGNOFF PASS, trf_top_1g15 SIGNOFF PASS, each with its release-bar run SIGNOFF PASS (runs above); 1.0 GHz flat func SS +12.24 ps, FF hold +6.6 ps; spread 17.4 / 44.3 ps SS; drop 0.941%; band 0; census 103,453; Liberty within 3.93 ps; 1.15 GHz streams equal to 1.4.1's and its figures held; a first start on fd5d125 stopped on a full disk"
release_1_2_1_check,da4ad5a,both,make eco-gds,,,,,,,,"clean clone of release 1.2.1's commit, no folder beside it, empty build folder and HOME, THREADS=8, 158 s: streams 22add86d (tile), a0f371aa (1.2 top), f5bc22c0 (1.2.1 top), equal to the record"
release_1_4_1_check,4512ac7,both,make tile-1g15 top-1g15,,,,,,,,"clean clone of release 1.4.1's commit, no folder beside it, empty build folder and HOME, THREADS=8, 163 s: streams 3f84b24a (tile) and 66c556c4 (top), equal to the record"
layout_2_1_t0,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),6.0,,5.3,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); 2.0 settings again: spread 49.7 ps; top's own 12.888 mW; leakage 0.1076 mW; flat +9.48 / +7.14 ps"
layout_2_1_t1,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),12.6,,1.6,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); clones of the tree cells feeding >5 gate copies, on 2.0's tree: spread 44.1 ps; 13.145 mW; leakage 0.1104 mW; flat hold FF +2.44 ps"
layout_2_1_t7,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),7.8,,2.7,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); no 40 um cut, no leaf sizing: spread 38.2 ps; 13.092 mW; leakage 0.1514 mW; flat +5.22 ps (op_phase[2], port budget register picked before wires)"
layout_2_1_t11,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),8.8,,5.9,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); t7 with port budgets read on extracted wires: spread 38.5 ps; 13.147 mW; leakage 0.1064 mW; flat +8.86 ps"
layout_2_1_t12,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),14.6,,6.4,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); t11 with clones: spread 38.5 ps; 13.159 mW; leakage 0.2054 mW (675 SLVT); flat +9.47 / +7.14 ps; stream a7a61832 at 4 and 8 threads"
layout_2_1_t13,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),0.7,,5.3,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); t11 with routed hold margin 12 ps: spread 49.6 ps (tree upper nets rerouted); flat -6.44 ps"
layout_2_1_t22,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),6.6,,5.8,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); t12 with a second fresh route under 20 ps: spread 40.7 ps; 13.149 mW; leakage 0.0993 mW; flat +7.17 ps"
layout_2_1_t28,917dfb3+,trf_top_1g15,signoff --only slack electrical clocks (power),9.4,,2.9,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (working tree of release 2.1, settings in runs/release_2_1.rst); t12 without output port buffers: spread 44.2 ps; 12.730 mW; leakage 0.1633 mW (684 SLVT); flat +9.48 / +6.74 ps"
layout_2_1_t32,684fec5,trf_top_1g15,signoff --only slack electrical clocks (power),6.8,,3.7,,,,,"1.15 GHz top laid out from the 2.0 release build's synthesis and tile in a build folder of its own (committed flow of 684fec5 with TOP_GATE_FEED=5 TOP_OUTPUT_BUFFERS=0); spread 40.8 ps; 12.875 mW; leakage 0.1660 mW; flat +9.15 / +6.17 ps"
layout_2_1_t33,684fec5,trf_top_1g15,signoff --only slack electrical clocks (power),1.0,,1.5,,,,,"as layout_2_1_t32 with TOP_PORT_BUDGETS_ROUTED=1; spread 39.4 ps; 12.879 mW; leakage 0.1690 mW; flat +8.64 / +6.31 ps"
tile_signoff_12,684fec5,trf_tile,signoff,5.4,0.0,7.7,,0,2423.5,10816,"release 2.1 at 1.0 GHz: whole sign-off SIGNOFF PASS 27 checks with --record in the clean-checkout make release of 684fec5; stream 993a6c54 (2.0's); 2.769 mW; leakage 0.0304 mW"
top_signoff_14,684fec5,trf_top,signoff,13.5,0.0,1.8,0,0,2543.5,16917,"release 2.1 at 1.0 GHz: whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream ae0cbd52 (2.0's); block 33.342 mW; top's own 11.188 mW; leakage 0.0597 mW"
tile_release_6,684fec5,trf_tile,signoff --release,5.4,0.0,7.7,,0,2423.5,10816,"release bars SIGNOFF PASS 28 checks in the same make"
top_release_6,684fec5,trf_top,signoff --release,13.5,0.0,1.8,0,0,2543.5,16917,"release bars SIGNOFF PASS 30 checks in the same make"
tile_1g15_signoff_6,684fec5,trf_tile_1g15,signoff,14.8,0.0,6.9,,0,2415.5,10771,"release 2.1 at 1.15 GHz: whole sign-off SIGNOFF PASS 27 checks with --record in the same make; stream 3f84b24a (2.0's); 3.276 mW; leakage 0.0327 mW"
top_1g15_signoff_7,684fec5,trf_top_1g15,signoff,6.0,0.0,5.3,0,0,2497.4,16310,"release 2.1 at 1.15 GHz: whole sign-off SIGNOFF PASS 29 checks with --record in the same make; stream 66c556c4 (2.0's); block 39.093 mW; top's own 12.888 mW; leakage 0.1076 mW; spread 49.7 ps OPEN against 45 (signoff/pending)"
tile_1g15_release_6,684fec5,trf_tile_1g15,signoff --release,14.8,0.0,6.9,,0,2415.5,10771,"release bars SIGNOFF PASS 28 checks in the same make"
top_1g15_release_5,684fec5,trf_top_1g15,signoff --release,6.0,0.0,5.3,0,0,2497.4,16310,"release bars SIGNOFF PASS 30 checks in the same make"
release_2_1,684fec5,both,make release,6.0,0.0,1.8,0,0,,103453,"clean checkout and empty build and HOME; make release THREADS=8 SIGNOFF_ARGS=--record; exit 0 in 91 min 16 s; trf_tile SIGNOFF PASS, trf_top SIGNOFF PASS, trf_tile_1g15 SIGNOFF PASS, trf_top_1g15 SIGNOFF PASS, each with its release-bar run SIGNOFF PASS (runs above); streams 993a6c54, ae0cbd52, 3f84b24a, 66c556c4 equal to 2.0's; every figure equal to 2.0's; 1.15 GHz top spread 49.7 ps OPEN against 2.1's 45 ps and setup +6.0 ps against +10 (signoff/pending)"
