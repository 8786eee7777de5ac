run,design,stage,wns_acq_ns,wns_fab_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,result
r01_outline_too_small,real RTL,floorplan,,,,,,,,,floorplan failed as intended: stack needs 1729.1 um in a 1512 um core
r02_first_placement,real RTL,global placement,-12.488,-1.572,-8916.3,,,,1137213,53.1,fence mapping broke locality; loop to line finder path 20.5 ns
r02_first_placement,real RTL,scan stitch,-12.518,-1.620,-9045.5,,,,1137801,53.1,8 chains stitched; floorplan check PASS
r03_check_bad_input,real RTL,scan stitch,,,,,,,,,floorplan check failed as intended on a bank turned from MX to R0
r04_timing_driven_placement,real RTL,global placement,-1.872,0.040,-56.0,,,,1133996,53.0,timing-driven and free; abc area script
r04_timing_driven_placement,real RTL,global placement,-1.216,0.678,-26.9,,,,1108905,52.5,enables as mux2 and shared ties
r04_timing_driven_placement,real RTL,global placement,-0.700,0.895,-36.3,,,,1088698,52.1,abc delay script; loop placed in the east
r04_timing_driven_placement,real RTL,global placement,-0.265,1.051,-13.4,,,,1088872,52.1,two passes with fence members fixed
r04_timing_driven_placement,real RTL,detail placement,-9.357,1.030,-1508.2,,,,1090522,52.1,legalization moved loop cells 37 um mean and 1869 um max
r04_timing_driven_placement,real RTL,detail placement,-8.900,1.030,-1644.7,,,,1090522,52.1,cells inside fences join them; members still overlapped
s01_taps_choice,RTL ecec0f1,synthesis,,,,,,,,,TAPS 3: 42709 logic cells; TAPS 4: 43096; TAPS 5: 49618; TAPS 3 chosen
r05_placed_timing,real RTL TAPS 3,global placement,-0.620,0.866,-36.1,,,,1084327,52.0,one timing-driven pass; loop placed in the east zone
r05_placed_timing,real RTL TAPS 3,scan stitch,-0.710,0.864,-45.9,,,,,52.0,floorplan check fails on the loop region
r05_placed_timing,real RTL TAPS 3,detail placement,-0.161,0.855,-2.0,,0,,1086416,52.0,repair before and after legalization; rebuffer chains removed
loop_closure_r05,RTL d8bb54c TAPS 3,detail placement,-0.012,,,,,,,,recurrence D slack; correction c -0.015; worst loop register -0.034
r06_clock_tree,real RTL TAPS 3,clock tree probe,,,,,,,,,buffers every 100 um: clk_acq 20 levels and 3.21 ns; 300 um: 9 levels and 2.07 ns but fanout 32 behind gates
r06_clock_tree,real RTL TAPS 3,clock tree,-0.274,0.495,,-0.194,,,,,propagated before repair; macro input hold -0.106 slow and -0.058 fast
r06_clock_tree,real RTL TAPS 3,clock tree,-0.399,0.495,-2.429,0.050,,,1182241,54.0,561 delay cells (9161 um2) mend hold at both corners; skew 1.35 ns clk_acq slow
r07_route_and_gds,real RTL TAPS 3,global route,-0.986,-0.849,,-0.090,0,,,,27 extra iterations to remove overflow; 658 diodes and 283 jumpers
r07_route_and_gds,real RTL TAPS 3,detail route,-0.989,-0.832,,-0.054,0,0,,,router violations 19307 then 0 in 17.6 min; 32 antenna nets left; GDS streamed
r08_first_signoff,RTL 6de381c TAPS 3,signoff on route,-5.197,,-2646,-0.189,0,0,1185800,,slack clocks electrical antenna fail; routing placement grid macros pass
r09_clean_signoff,RTL 336f18f TAPS 3,synthesis,,,,,,,,,42490 logic cells without ABC buffers and ties (133% of 32000); 50358 in all
r09_clean_signoff,RTL 336f18f TAPS 3,floorplan,,,,,,,,52.0,core 2770.56 x 1731.24 um at 52% and 1.6 to 1; die 4894700 um2
r09_clean_signoff,RTL 336f18f TAPS 3,global placement,-2.657,-0.120,-1040.0,,,,1103638,53.4,wire estimates correlated with extraction
r09_clean_signoff,RTL 336f18f TAPS 3,scan stitch,-2.742,-0.120,-1131.7,,,,1105053,53.4,8 chains; writer drop count behind the Gray decode at -2.742
r09_clean_signoff,RTL 336f18f TAPS 3,detail placement,-2.140,0.065,-90.5,,,,1107898,53.5,loop pairing subtract (ripple carry) at -2.140
r09_clean_signoff,RTL 336f18f TAPS 3,clock tree,-2.025,0.104,,0.050,,,1202773,55.4,198 trunk registers buffered; 4 gate delay cells; 507 hold cells; 131 cells joined to fences
r09_clean_signoff,RTL 336f18f TAPS 3,global route,-3.247,-1.256,,0.049,0,,,,slew cap and hold repaired (63 buffers and 26 hold cells); 0 antenna violations after 190 jumpers and 284 diodes
r09_clean_signoff,RTL 336f18f TAPS 3,detail route,-2.283,-0.914,,-0.198,0,0,,,extracted; router 16413 then 0 violations; antenna nets 40 then 11 then 2 then 0 in three rounds
r10_adders_and_pointer,RTL de0c26a TAPS 3,detail placement,-1.797,0.011,,,,,,,Han-Carlson adders and registered read pointers; stopped after placement for the sign-off run
eco_dry_run,guard revision on r07 database,eco placement and incremental global route,-0.409,0.011,,0.049,,,,,218 cells added 0 resized 0 moved of 250 (3977 um2); 30 registers on clock leaves of at most 8 sinks; estimated wires; not detail routed
r11_closure_flow,RTL 003a901 TAPS 3,detail placement,-0.400,0.062,-4.715,,,,1105815,53.4,prefix adders kept apart and abc target 6 ns; 5_3 took 308 s
r11_closure_flow,RTL 003a901 TAPS 3,clock tree,-0.212,0.017,,0.050,,,,,macro taps buffered from the trunk; 381 hold cells; 1026 s
r11_closure_flow,RTL 003a901 TAPS 3,global route,-1.225,-0.147,,-0.006,0,,,,clock nets on Metal4 and Metal5; no critical-net layer assignment; 953 hold cells
r11_closure_flow,RTL 003a901 TAPS 3,detail route,-2.363,-0.760,,-0.071,0,0,,,extracted with sign-off's corner scale; lanes' gated branches 0.03 to 0.47 ns early; no antenna violation
r12_clean_signoff,RTL 003a901 TAPS 3,global route,-0.993,-0.013,,0.061,0,,,,critical nets on the upper layers; 852 hold cells; clean clone of f5ea572
r12_clean_signoff,RTL 003a901 TAPS 3,detail route,-3.301,-0.770,-71.8,-0.059,0,0,,,extracted with sign-off's scale and Liberty; lane 5 booth encoder nets at 2.7 ns of slew
r12_clean_signoff,RTL 003a901 TAPS 3,post-route round,-1.532,-0.451,-14.7,0.027,0,0,1219148,55.8,50 cells added and 63 resized; 353 nets routed again; 0 router and antenna violations
r12_clean_signoff,RTL 003a901 TAPS 3,sign-off,-1.532,-0.450,,0.027,,0,1219148,55.8,SIGNOFF FAIL: routing and drc failed only on stale r09 rows; open slack clocks electrical; LVS DRC IR port skew (0.207 ns) pass
r14_clean_signoff,RTL 003a901 TAPS 3,detailed placement,-0.400,0.102,-2.602,,,,1128680,53.9,repair to 1.0 ns slew with test_mode and scan_en released; clean clone of 4a43cf4
r14_clean_signoff,RTL 003a901 TAPS 3,global route,-0.937,-0.013,,0.062,0,,,,33 far-register clock buffers; one in front of the register file's write gate
r14_clean_signoff,RTL 003a901 TAPS 3,detail route,-2.572,-0.607,-28.3,-0.267,0,0,,,extracted with sign-off's scale and Liberty; 744 pins over the 1.0 ns repair limit
r14_clean_signoff,RTL 003a901 TAPS 3,post-route round,-0.212,0.061,-0.362,0.017,0,0,,,balance cells behind the gates (c209574); 288 cells added and 225 resized; 1376 nets routed again; 0 router and antenna violations
r14_clean_signoff,RTL 003a901 TAPS 3,sign-off,-0.212,0.060,,0.019,,0,1240393,56.2,SIGNOFF OPEN: open slack (2 endpoints) clocks (clk_fab port skew 0.617 ns) electrical (macro pins); DRC LVS IR pass
r15_skew_signoff,RTL 003a901 TAPS 3,useful-skew stage,0.021,0.061,0,0.050,0,0,,,4 clock delay cells on u_writer.gap_count_q[30:31] and 27 hold cells; 60 nets routed again (cfd620b)
r15_skew_signoff,RTL 003a901 TAPS 3,sign-off,0.021,0.060,,0.051,,0,1240946,56.2,SIGNOFF OPEN: 27 passed; open clocks (clk_fab port skew 0.617 ns) electrical (macro pins only); slack DRC LVS IR pass
r16_clean_signoff,RTL 003a901 TAPS 3,sign-off,0.013,0.092,,0.045,0,0,1238658,56.2,SIGNOFF FAIL: 28 passed; electrical failed on 7 memory inputs (slew up to 0.834 ns against 0.595); clocks pass (clk_fab port skew 0.354 ns); clean clone at b2f9d9b
r17_skew_pins,RTL 003a901 TAPS 3,useful-skew stage,-0.004,0.083,-0.004,0.045,0,0,,,22 memory pin buffers in the useful-skew stage (39fff1e); u_loop.distance_q[31] at -0.004 ns; stopped before sign-off
r18_clean_signoff,RTL 003a901 TAPS 3,sign-off,0.040,0.080,,0.045,0,0,1238943,56.2,SIGNOFF PASS: 29 passed; own checks pass; make signoff at 1c8077d on run r16's stages up to the post-route round
r19_release_base,RTL 003a901 TAPS 3,sign-off,0.050,0.104,,0.043,0,0,1239618,56.2,SIGNOFF PASS with the release bars: 31 passed; own and view checks pass; build from an empty folder at b7bd3e6 fast-forwarded to e592dd4; last-repair stage sized 1 cell (clk_fab -0.003 to +0.104)
r19_release_guard,guard RTL on r19 base,change order and sign-off,0.082,0.069,,0.040,0,0,1243900,56.3,SIGNOFF PASS saintes_acq_eco: 31 passed; frozen 7 of 7; 234 added 5 resized 2 moved (241 of 250); own and view checks pass; clk_acq figure from the stage's extraction
r20_base_record,RTL 003a901 TAPS 3,sign-off,0.064,0.194,,0.048,0,0,1237533,56.2,SIGNOFF FAIL with --record at 635761f: 28 passed; failed: rebuilt (against release 1.0's views); build from an empty folder at 3c8a159 fast-forwarded to 635761f; last-repair stage added 1 memory pin buffer
r20b_base_release,RTL 003a901 TAPS 3,sign-off,0.064,0.194,,0.048,0,0,1237533,56.2,SIGNOFF PASS with the release bars at be4a508: 30 passed (rebuilt 6 of 6 and record 16 of 16 against r20's views and figures); second build from an empty folder with digests equal to r20's at every stage; own and view checks pass
r20_guard_record,guard RTL on r20 base,change order and sign-off,0.064,,,0.046,0,0,1241777,56.3,SIGNOFF FAIL with --record at 635761f: 29 passed; failed: rebuilt (against release 1.0's guard views); frozen 7 of 7; 233 added 1 resized (234 of 250); r20b made the same change order database
r20b_guard_release,guard RTL on r20b base,sign-off,0.064,,,0.046,0,0,1241777,56.3,SIGNOFF PASS saintes_acq_eco with the release bars at 8aaa39f: 31 passed (rebuilt 6 of 6 and record 17 of 17 against r20's views and figures); change order database equal to r20's
r21_base_release,RTL 003a901 TAPS 3,sign-off,0.064,0.194,,0.048,0,0,1237533,56.2,SIGNOFF PASS with the release bars: 31 passed (lock 2 of 2; rebuilt 6 of 6; record 16 of 16); one make -j2 signoff in a fresh clone of 5eaf165 with an empty build folder; digests equal to r20's at all 15 stages; own and view checks pass
r21_guard_release,guard RTL on r21 base,change order and sign-off,0.064,,,0.046,0,0,1241777,56.3,SIGNOFF PASS saintes_acq_eco with the release bars: 32 passed (rebuilt 6 of 6; record 17 of 17; frozen 7 of 7); 233 added 1 resized (234 of 250); change order database equal to r20's; same make run as r21_base_release
r22_base_spares,RTL ca8b1e3 (ID tie pairs and IRQ read strobes),global route,-1.520,0.053,,0.050,39,,1148056,54.3,first base with spare clusters (39); tree stage clk_acq -1.520 ns (u_loop.limit_next_q to distance_q); global routing stopped with an overflow of 39 on Metal5 in the middle gap between the bank stacks (GRT-0116)
r22b_base_spares,RTL ca8b1e3,global route,-2.085,-0.011,,0.109,0,,,,r22 from its tree stage with Metal5 at 90% of its tracks: no overflow; clk_acq -2.085 ns after repair on global routes (r21: -1.103)
r24_base_record,RTL 8a02782 with the hooks,sign-off,0.036,0.150,,0.049,0,0,1263030,56.7,SIGNOFF PASS with --record (30 passed) at 0c37b04 (stages to the useful-skew stage at 610e98d); built from an empty folder; own checks and 26 of 26 view checks pass; last-repair stage fixed for EST-0104; strict antenna probe: 3 gates at 200.1 to 203.0
r24_guard_record,guard RTL on r24 base,change order and sign-off,-0.021,,,0.049,0,0,1267410,,SIGNOFF FAIL with --record at b905a70 on slack alone (30 passed): u_loop.limit_next_q to distance_q[31] on the base's path; 231 added 1 resized (232 of 250); spares unchanged; own and view checks pass
r24_metal_record,metal RTL on r24 base,metal stage and sign-off,0.035,,,0.050,0,0,1263030,,SIGNOFF PASS with --record at a559102 (31 passed; frozen 8 of 8; 0 cells added removed resized or moved; own and view checks pass); a first run at b905a70 failed power and ir alone on a misnamed workload; 22 spares used
r25_tree_two_cones,RTL 8a02782 with the loop and lane delay cones,clock tree,-0.377,0.077,,0.050,,,,,stopped after the tree stage: the writer's gap count became the worst path; third cone and post-route margin of 0.1 ns added
r25_tree_stop,RTL 8a02782 with three delay cones,clock tree,,,,,,,,,stopped at the tree stage's legalization (DPL-0036): a dummy load 3.7 um below the core under the line table's halo; cells outside the core now pulled in
r25_base_record,RTL 8a02782 with three delay cones,sign-off,0.104,0.110,,0.043,0,0,1262430,56.7,SIGNOFF PASS with --record (30 passed) at d2ce07f (stages to the useful-skew stage at 7cf1c6c); own checks and 26 of 26 view checks pass; a first base failed electrical on bank 1 byte-mask pins on a shared tie at the fast corner; strict antenna probe: 7 gates at 200.4 to 217.4
r25_metal_record,metal RTL on r25 base,metal stage and sign-off,0.104,,,0.043,0,0,1262430,,SIGNOFF PASS with --record at d2ce07f (31 passed; frozen 8 of 8; 0 cells added removed resized or moved; own and view checks pass); 22 spares and 13 spare diodes; hrdata_q[6] +0.858 ns after the change (-0.043 ns before the last repair sized the hook's buffers)
r25_guard_first,guard RTL on r25 base,change order and sign-off,0.093,,,0.043,0,0,1266800,,SIGNOFF FAIL with --record at d2ce07f on electrical alone (30 passed): clkbuf_leaf_713_clk_acq_regs drives 10 pins against 8; 235 added 2 resized 1 moved (238 of 250); change order's leaf count fixed at a835dff
r25_guard_record,guard RTL on r25 base,change order and sign-off,0.093,,,0.043,0,0,1266800,,SIGNOFF PASS with --record at a835dff (31 passed; frozen 7 of 7; 236 added 2 resized 1 moved: 239 of 250; spares unchanged; own and view checks pass)
r26_base_release,RTL 8a02782 with three delay cones,sign-off,0.104,0.110,,0.043,0,0,1262427,56.7,SIGNOFF PASS with the release bars: 31 passed (lock 2 of 2; rebuilt 6 of 6; record 16 of 16); one make -j2 signoff in a fresh clone of 5fc34ec with an empty build folder (1 h 57 min for all three revisions); digests equal to r25's at all 16 stages; own checks and 26 of 26 view checks pass
r26_guard_release,guard RTL on r26 base,change order and sign-off,0.093,,,0.043,0,0,1266816,56.8,SIGNOFF PASS saintes_acq_eco with the release bars: 32 passed (rebuilt 6 of 6; record 17 of 17; frozen 7 of 7; goals 6 of 6); 236 added 2 resized 1 moved (239 of 250); spares unchanged; database and GDS digests equal to r25's; own checks and 26 of 26 view checks pass; same make run as r26_base_release
r26_metal_release,metal RTL on r26 base,metal stage and sign-off,0.104,,,0.043,0,0,1262427,56.7,SIGNOFF PASS saintes_acq_metal with the release bars: 32 passed (rebuilt 6 of 6; record 16 of 16; frozen 8 of 8; goals 6 of 6 with 0 cells added removed resized or moved); 22 spares and 13 spare diodes; database and GDS digests equal to r25's; own checks and 26 of 26 view checks pass; same make run as r26_base_release
r27_stopped,release 1.2 RTL 1e6774a,from synthesis to last repair,-0.107,,,,0,0,,,stopped in the last-repair stage with RSZ-0074 after the hrdata hook moved 500 um east left the read data paths at -1.817 ns after detailed routing
r28_base_record,release 1.2 RTL f019b21,from synthesis to GDS and sign-off,0.058,0.303,,0.052,0,0,1297283,57.4,SIGNOFF FAIL with --record at 8909f00: electrical (coefficient table A_DOUT[55] 101.1 fF and A_DOUT[20] 74.1 fF against 64) and clocks (port-register skew 0.544 ns at u_input.sample_data[96]) and rebuilt (release 1.1 views); 3 h 11 min flow at eight threads; 47520 logic cells (148% of the estimate)
r28_metal_record,metal RTL on r28 base,metal stage and sign-off,0.057,,,0.052,0,0,1297283,57.4,SIGNOFF FAIL with --record: the base's electrical and clocks failures and rebuilt
r28_guard,guard RTL on r28 base,change order,-0.422,,,,0,0,,,stopped in the repair on its own extraction with RSZ-0074 on u_loop.c_q[0] (guard compare into u_loop.c_q[9] at -0.422 ns); the repair sizes cells only from 5a23700
r29_base_release,r28 database with the last repair of 06a057f,last repair to GDS and sign-off,0.058,0.303,,0.055,0,0,1297479,57.4,SIGNOFF PASS with the release bars at 8504af4: 31 passed (lock 2 of 2; rebuilt 6 of 6; record 16 of 16); own checks and 26 of 26 view checks pass; 3 memory output buffers; 5 far-register clock buffers moved beside their drivers; port-register skew 0.310 ns; shift recovery +0.013 ns
r29_metal_release,metal RTL on r29 base,metal stage and sign-off,0.058,,,0.055,0,0,1297479,57.4,SIGNOFF PASS saintes_acq_metal with the release bars at 8504af4: 32 passed (rebuilt 6 of 6; record 16 of 16; frozen 8 of 8; goals 6 of 6 with 0 cells added removed resized or moved); 21 spares and 6 spare diodes; own checks and 26 of 26 view checks pass
r29_guard_release,guard RTL on r29 base,change order and sign-off,0.029,0.221,,0.055,0,0,1301823,,SIGNOFF PASS saintes_acq_eco with the release bars at bde15b5: 32 passed (rebuilt 6 of 6; record 17 of 17; frozen 7 of 7; goals 6 of 6); 239 added 1 resized 1 moved (241 of 250); spares unchanged; first release run failed record alone against release 1.1's figures; --record run at 060f808 (rebuilt failing against the replaced views); own checks and 26 of 26 view checks pass
