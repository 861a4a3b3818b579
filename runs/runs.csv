run,level,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,cell_area_um2,cells,utilization_pct,slvt_pct,ir_drop_pct,note
place-slice-1,node_slice,synth 03:41,place,111.8,0.0,-5.7,,not run,2729.3,19189,51.3,3.8,,die 100.008 x 79.65; pins M4 and M6; utilization without hold buffers; no post-placement repair
place-slice-2,node_slice,synth 03:41,place,75.3,0.0,-5.8,,not run,2720.9,19191,53.8,2.3,,die 111.24 x 70.2; pins M4 and M6
place-slice-3,node_slice,synth 03:41,place,63.9,0.0,-6.1,2,not run,2727.3,19193,53.9,2.0,0.87,slot pins on M4 only; register files on core M5 straps only
place-slice-4,node_slice,synth 04:07,place,62.9,0.0,2.3,,not run,2635.7,18531,52.7,0.6,0.50,register-file M5 straps; post-placement repair
place-slice-5,node_slice,synth 04:19 b53141e38b,place,44.5,0.0,1.7,0,not run,2677.9,19100,53.2,3.0,0.53,
place-msg-1,msg_unit,synth 03:56,place,105.2,0.0,6.3,0,not run,2214.1,14220,50.6,1.9,,die 85.02 x 150.12; pins M4 and M6
place-msg-2,msg_unit,synth 04:19 3a7611d2c1,place,111.6,0.0,8.4,0,not run,2189.7,14061,50.4,1.9,0.70,pins M4 only; post-placement repair
place-top-1,kullun_e2e,synth 03:56,place,-253.0,-7499.9,3.6,,not run,1167.5,7727,,3.6,,ring pins at the middle of the north edge; functional slack (flow SDC -496.1)
place-top-2,kullun_e2e,synth 03:56,place,-106.0,-879.0,3.0,30,not run,1177.6,7855,,2.9,34.0,ring pins over u_msg; M5 and M7 straps only; functional slack (flow SDC -225.4)
place-top-3,kullun_e2e,synth 04:13,place,-248.3,-9096.1,3.0,,not run,1176.0,7834,,3.6,0.84,M5 and M6 mesh in the channels; functional slack (flow SDC -249.1)
place-top-4,kullun_e2e,synth 04:13,place,41.8,0.0,4.7,,not run,1185.1,8024,,4.4,,post-placement repair; functional slack (flow SDC 17.4)
place-top-5,kullun_e2e,synth 04:19 5d73be6737,place,107.9,0.0,5.1,6,not run,1216.3,8495,,3.3,0.84,; functional slack (flow SDC 35.5)
route-slice-1,node_slice,synth 04:19 b53141e38b,route,-11.0,-659.3,3.4,,0,,24417,58.6,,,stock clock tree and routing on place-slice-5; 4620 hold buffers; slack from global-route estimate after routing
route-msg-1,msg_unit,synth 04:19 3a7611d2c1,route,,,,,425,,,,,,stock clock tree and routing on place-msg-2; all markers at the pin column of u_endpoint_bank1 and u_endpoint_bank3
route-msg-2,msg_unit,synth 04:19 3a7611d2c1,route,,,,,4429,,,,,,register files moved so that an M5 track runs along each pin column; reverted
route-msg-3,msg_unit,synth 04:19 3a7611d2c1,route,,,,,218,,,,,,register files moved so that an M3 track and no M5 track lie within 8 nm of each pin column; reverted
route-slice-2,node_slice,synth 04:19 b53141e38b,route,,,,,3,,,,,,same rule as route-msg-3; the three markers are between abutting register files left 5 nm apart; reverted
route-slice-3,node_slice,synth 04:19 b53141e38b,route,,,,,629,,,,,,pin columns centred on M3 tracks and pairs 40 nm apart; reverted
route-msg-4,msg_unit,synth 04:19 3a7611d2c1,route,,,,,907,,,,,,pin columns centred on M3 tracks and pairs 40 nm apart; reverted
place-slice-6,node_slice,synth 04:19 b53141e38b,place,56.5,0.0,2.3,0,not run,2701.7,18938,53.6,2.0,0.52,constraints of f93ccc2 and later; final run of this session
place-msg-3,msg_unit,synth 04:19 3a7611d2c1,place,111.6,0.0,8.4,0,not run,2189.7,14061,50.4,1.9,0.70,same layout as place-msg-2
place-top-6,kullun_e2e,synth 04:19 5d73be6737,place,-31.9,-50.9,4.4,6,not run,1197.5,8062,,3.1,0.84,views of place-slice-6 and place-msg-3; functional slack (flow SDC -83.1)
route-slice-4,node_slice,synth 04:19 b53141e38b,route,-19.7,-2119.1,1.9,,0,,24432,59.2,,,stock clock tree on the kept register-file positions; 4510 hold buffers
route-msg-5,msg_unit,synth 04:19 3a7611d2c1,route,5.2,0.0,10.1,,0,,17952,49.1,,,stock clock tree on the kept register-file positions (u_endpoint_bank1 and 3 moved to 75.484 um); 2948 hold buffers
route-slice-5,node_slice,synth 04:19 b53141e38b,route,12.7,0.0,11.3,,0,,20366,53.9,,,constraints read again behind the tree (post_cts.tcl); 612 hold buffers at the tree and 963 after routing
place-msg-4,msg_unit,synth 04:19 3a7611d2c1,place,52.3,0.0,6.7,0,not run,2205.1,14264,50.5,0.9,0.44,u_endpoint_bank1 and 3 at 75.484 um; final run of this session
place-top-7,kullun_e2e,synth 04:19 5d73be6737,place,85.1,0.0,4.8,96,not run,1181.4,7988,,3.5,0.84,views of place-slice-6 and place-msg-4; spine channel 10.02 um; functional slack (flow SDC 5.8)
place-top-8,kullun_e2e,synth 04:19 5d73be6737,place,76.5,0.0,5.1,0,not run,1184.2,8058,,4.0,0.84,spine channel 11.99 um; die 353.52 x 164.232; functional slack (flow SDC -7.7); final run of this session
route-top-1,kullun_e2e,synth 04:19 5d73be6737,global route (failed),,,,1613,,,,,,,stock tree on place-top-8 with placement-stage partition views; 2610 hold buffers (1531 in the spine channel and 1032 in the middle channel); GRT-0232
place-slice-7,node_slice,synth 04:19 b53141e38b,place,48.4,0.0,2.2,1,not run,2696.3,18938,53.5,1.7,,chains end on an AND with scan_en; clock wires estimated on M5
place-msg-5,msg_unit,synth 04:19 3a7611d2c1,place,163.0,0.0,5.3,3,not run,2188.2,13929,50.4,2.7,,chains end on an AND with scan_en; clock wires estimated on M5
route-slice-6,node_slice,synth 04:19 b53141e38b,route,57.3,0.0,4.8,,0,2857.7,20300,54.1,1.3,,BUFx12 tree with 20 ps skew bound; register files on the leaf of the nearest flop; register spread 29.3 ps at SS; slack from extraction
route-msg-6,msg_unit,synth 04:19 3a7611d2c1,route,86.8,0.0,-25.1,,0,2455.9,16725,48.2,0.4,,as route-slice-6; register spread 91.2 ps at SS; 2402 hold cells
route-slice-7,node_slice,synth 04:19 b53141e38b,route,41.4,0.0,4.3,,0,2830.4,19943,53.7,1.8,,each register file on a BUFx12 of its own; register spread 13.6 ps at SS
route-msg-7,msg_unit,synth 04:19 3a7611d2c1,route,74.0,0.0,5.0,,0,2329.1,15324,47.1,1.4,,as route-slice-7; register spread 14.4 ps at SS; 1018 hold cells
route-slice-8,node_slice,synth 04:19 b53141e38b,route,32.1,0.0,5.6,0,0,2850.9,20089,54.0,1.6,0.43,from place-slice-7; scan_en to scan_out untimed in the flow; 754 hold cells
route-msg-8,msg_unit,synth 04:19 3a7611d2c1,route,97.2,0.0,7.7,0,0,2312.5,14923,47.0,0.0,0.48,from place-msg-5; 906 hold cells
place-top-9,kullun_e2e,synth 05:47,place,112.0,0.0,5.7,1,not run,1185.0,7954,,2.5,,views of route-slice-7 and route-msg-7; functional slack (flow SDC -16.7)
route-top-2,kullun_e2e,synth 05:47,route,21.1,0.0,10.0,0,0,1764.4,14341,80.7,4.9,,from place-top-9; buffers ahead of partition clock pins; 4337 crosstalk buffers at global route; 1910 hold cells; functional slack (flow SDC -49.5)
place-top-10,kullun_e2e,synth 05:57 43b442725e,place,39.1,0.0,4.6,1,not run,1076.2,7039,,3.8,,views of route-slice-8 and route-msg-8; crosstalk buffering off; functional slack (flow SDC 2.8)
route-top-3,kullun_e2e,synth 05:57 43b442725e,route,62.2,0.0,9.4,0,0,1264.5,8950,79.8,4.1,1.49,from place-top-10; 1590 hold cells; flat register means within 13.9 ps at SS; functional slack (flow SDC -36.4)
place-slice-8,node_slice,synth 04:19 b53141e38b,place,55.2,0.0,2.2,1,not run,2702.1,18942,53.6,2.0,,a buffer between each chain's end gate and scan_out
place-msg-6,msg_unit,synth 04:19 3a7611d2c1,place,61.2,0.0,6.9,6,not run,2171.5,13875,50.2,0.1,,a buffer between each chain's end gate and scan_out
route-slice-9,node_slice,synth 04:19 b53141e38b,route,44.7,0.0,3.3,0,0,2897.5,20120,54.6,1.1,0.29,from place-slice-8; 753 hold cells; worst hold at FF on an input port path (10.8 ps between registers); final run of the routing stage
route-msg-9,msg_unit,synth 04:19 3a7611d2c1,route,88.0,0.0,10.6,0,0,2290.5,14983,46.8,0.0,0.48,from place-msg-6; 952 hold cells; final run of the routing stage
place-top-11,kullun_e2e,synth 06:18 90aa81d94d,place,74.9,0.0,5.0,1,not run,1067.0,6943,,3.3,,views of route-slice-9 and route-msg-9; functional slack (flow SDC 7.3)
route-top-4,kullun_e2e,synth 06:18 90aa81d94d,route,77.2,0.0,10.0,0,0,1257.9,8874,79.8,2.8,1.31,from place-top-11; 1789 hold cells; flat register means within 9.7 ps at SS; functional slack (flow SDC -97.4); final run of the routing stage
route-slice-10,node_slice,synth 11:41 82b3cef6a5,route,27.6,0.0,7.8,0,0,2847.1,20448,53.9,2.5,,RTL with entry reports in the results (commit 0d74262); 855 hold cells; slack as the flow reads it at SS (setup) and FF (hold)
route-msg-10,msg_unit,synth 13:33 51602e39d9,route,125.2,0.0,7.0,0,0,3691.3,21649,58.2,0.2,,RTL with the retirement queue (commit 51fa7d2) and M5 every 2.7 um; 1591 hold cells; utilization over the target of 52%
route-top-5,kullun_e2e,synth 15:09 bf2bdb3a11,route,132.0,0.0,6.8,0,0,1211.6,8249,79.7,1.5,,views of route-slice-10 and route-msg-10; new M7 to M9 grid; flow SDC with scan_en at nine periods (+27.3); 1132 hold cells
route-msg-11,msg_unit,synth 16:26 51602e39d9,route,119.5,0.0,6.7,0,0,3697.8,21854,52.1,0.0,,die 94.92 x 150.12 for 52% with the retirement queue (commit 473a7ba); 1596 hold cells
route-top-6,kullun_e2e,synth 16:31 8257a4e9b9,route,122.1,0.0,10.2,0,0,1238.7,8664,80.1,1.5,,die 363.42 x 164.232; views of route-slice-10 and route-msg-11; flow SDC +33.7; 1566 hold cells; flow drop estimate VDD 0.50% VSS 0.54%
eco-slice-1,node_slice,synth 11:41 82b3cef6a5,eco,17.5,0.0,7.7,,0,2847.4,20448,54.0,2.5,,B0 at 1023.9 ps from the frozen route-slice-10 (A0 at B0 -15.1 and 6 failing ends); one round of sizing and threshold swaps: 10 resized and 23 swapped of 20452 instances (0.16%); sign-off setup 26.4 and hold 8.1 (signoff-slice-b0-2 SIGNOFF PASS; the standing run is signoff-slice-b0-4; PASS)
route-top-7,kullun_e2e,synth 16:31 8257a4e9b9,route,72.4,0.0,10.3,0,0,1220.9,8461,80.1,1.6,,partitions balanced to their undriven-pin latency with the last pin buffer sized (commit adad6ed); flat register spread 25.3 ps (44.2 in route-top-6); flow SDC +21.1; 1283 hold cells
eco-msg-1,msg_unit,synth 16:26 51602e39d9,eco,90.8,0.0,4.5,,0,3697.8,21854,52.1,0.0,,B0 at 1023.9 ps from the frozen route-msg-11; no round needed and the frozen layout written unchanged: 0 of the frozen instances (0.00%); sign-off setup 98.2 and hold 6.0 (signoff-msg-b0-2 SIGNOFF OPEN on its die area and the frozen check)
eco-top-1,kullun_e2e,synth 16:31 8257a4e9b9,eco,-0.1,-0.1,10.3,,0,1220.9,8461,80.1,1.6,,B0 at 1023.9 ps from the frozen route-top-7 with the partitions' B0 views; flow SDC leaves scan_en free and one such end misses by 0.1 ps (functional +24.2); three rounds found no change that helped: 0 of the frozen instances (0.00%); sign-off setup 37.3 and hold 10.3 (signoff-top-b0-5 SIGNOFF OPEN on levels and die area)
route-slice-11,node_slice,RTL 3d9881b,route,25.8,0.0,11.5,0,0,2846.7,20301,53.9,0.8,,total rule also requires cum_seq not behind first_seq (commit 3d9881b); equal at 8 and 4 threads; 913 hold cells; sign-off slack and electrical passed (+26.3 / +11.1 ps)
route-msg-12,msg_unit,RTL 3d9881b,route,112.5,0.0,8.3,0,0,3727.0,21874,52.3,0.1,,total rule of queued entries as the slice's (commit 3d9881b); equal at 8 and 4 threads; 1527 hold cells; sign-off slack and electrical passed (+124.8 / +7.1 ps)
route-top-8,kullun_e2e,RTL 3d9881b,route,101.6,0.0,6.9,0,0,1296.3,8852,80.2,2.9,,port valids gated by the reset synchronizer and a three-word hold buffer in the ring station (commit 3d9881b); 8 threads; sign-off electrical FAIL: slew 0.476 ns on the test_mode inverter's net to the reset gates (limit 0.32)
route-top-9,kullun_e2e,RTL 3d9881b,route,138.4,0.0,10.1,0,0,1319.3,9079,80.2,2.2,,SLEW_MARGIN 30 on the top; 4 threads from here on; sign-off electrical FAIL: slew 0.376 ns on the same net; margin taken out again
route-top-10,kullun_e2e,RTL 3d9881b,route,97.2,0.0,9.9,0,0,1306.0,9093,80.2,6.4,,test_mode left free in the flow's constraints; flow SDC -9940.3 ps on scan_en to scan_out[7] under the crossing bound; not signed; constraints restored
route-top-11,kullun_e2e,RTL 3d9881b,route,150.6,0.0,9.2,0,0,1338.1,9229,80.3,2.4,,nets behind test_mode repaired before the tree with test_mode free (3 buffers); slice 27.1 and msg 110.0 from the same change (route-slice-12 and route-msg-13); superseded by the synchronizer change before sign-off
route-slice-12,node_slice,synth 00:19 ea76141929,route,27.1,0.0,10.5,0,0,2851.1,20323,54.0,0.9,,nets behind test_mode repaired before the tree (none needed a change here); 906 hold cells; the standing A0 slice
route-msg-13,msg_unit,synth 00:20 6c54a2c74c,route,110.0,0.0,7.8,0,0,3730.8,21928,52.3,0.1,,nets behind test_mode repaired before the tree (one tie buffer moved); 1573 hold cells; the standing A0 msg_unit
route-top-12,kullun_e2e,RTL 66ba7cb,route,-9008.4,-9008.4,4.7,0,0,1265.7,8570,80.1,6.8,,synchronizer output also cleared by its input (commit 66ba7cb; taken back in commit f1bd3f7); ring_rst_n to ring_out_valid (75 ps) took off the port's 10 ns output delay under the one-period bound
route-top-13,kullun_e2e,synth 00:26 6a0b810198,route,140.8,0.0,9.5,0,0,1344.3,9457,80.3,2.7,,assertion path of ring_rst_n to ring_out_valid bound to one core period (commit ce02fc9); sign-off slack and electrical passed (+149.7 / +9.1 ps) but the crossings check failed: reset/rst_n and reset/ring_rst_n reached the data pins of every register with a synchronous reset through the synchronizers' new gate
route-top-14,kullun_e2e,synth 01:20 e8f656d4da,route,150.4,0.0,11.0,0,0,1360.6,9652,80.3,3.7,,port valids and credit ANDed with the reset inputs in the top and the synchronizers as before (commit f1bd3f7); flow SDC -26.7 on scan_en into the ring station's hold buffer under the crossing bound; 1853 hold cells; sign-off slack, electrical and crossings passed (+153.1 / +10.6 ps), but the whole run's sdc check failed: set_max_delay 11.0666 (at most 1.0666) from commit ce02fc9
route-top-15,kullun_e2e,synth 02:23 331c504bbf,route,111.0,0.0,10.4,0,0,1311.4,9203,80.2,1.5,,ring_rst_n bound to the registers' asynchronous pins and its gate's path to ring_out_valid left untimed (commit e478db5); flow SDC -15.8 on scan_en into the hold buffer; 1563 hold cells; sign-off slack, electrical, crossings, sdc, constrained and exceptions passed (+114.2 / +10.3 ps); the standing A0 top
eco-slice-2,node_slice,synth 00:19 ea76141929,eco,16.2,0.0,10.5,,0,2851.2,20323,54.0,0.9,,B0 at 1023.9 ps from the frozen route-slice-12 (A0 at B0 -7.5 and 7 failing ends); one round of sizing and threshold swaps: 2 resized and 60 swapped of 20327 instances (0.31%); sign-off setup 22.1 and hold 10.3 (signoff-slice-b0-5 SIGNOFF PASS)
eco-msg-2,msg_unit,synth 00:20 6c54a2c74c,eco,67.3,0.0,7.8,,0,3730.8,21928,52.3,0.1,,B0 at 1023.9 ps from the frozen route-msg-13; no round needed and the frozen layout written unchanged: 0 of the frozen instances (0.00%); sign-off setup 73.6 and hold 9.1 (signoff-msg-b0-3 SIGNOFF OPEN on its die area and the frozen check)
eco-top-2,kullun_e2e,synth 02:23 331c504bbf,eco,87.5,0.0,10.4,,0,1311.9,9203,80.2,1.6,,B0 at 1023.9 ps from the frozen route-top-15 with the partitions' B0 views; the flow SDC leaves scan_en free and 219 ends of scan_en into the ring station's hold buffer miss by up to 37.4 ps under the crossing bound (functional +87.5); three rounds resized 12 instances (0.13%) without gain on those ends
