run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,placed cells,utilization
01_first_full_size,2026-12-24,1b26ea0 (RTL uncommitted 2d622a1a8b5f),placement,-121.8,-12073,6.5,0.0997,,20835,136518,68.5
02_placed_by_unit,2026-12-24,17e5d2f (RTL uncommitted d52a2c7f9688),placement,-129.9,-11147,6.5,0.0986,,20452,130530,67.8
03_gated_placement,2026-12-24,e68441d (RTL 439928f),placement,15.8,0,6.4,0.0989,,18588,103346,68.1
04_clock_tree_route,2026-12-24,0161c55 (RTL 439928f),timing sign-off,16.4,0,5.5,0,0,20088,118929,70.7
05_scan_order,2026-12-24,8c18718 (RTL d83d820),timing and layout sign-off,15.9,0,2.3,0,0,19475,110372,69.6
06_lane_netlist,2026-12-24,152e3b5 (RTL 5d2f725),final,5.8,0,5.3,2,0,20464,115874,71.4
07_grown_outline,2026-12-24,01dc2d2 (RTL 5d2f725),timing and layout sign-off (electrical fails),11.0,0,7.8,0,0,20354,114719,69.6
07_eco,2026-12-24,e7f5f59 (RTL 5d2f725),ECO on run 07 (slack and electrical pass),10.8,0,12.1,0,0,20467,116228,69.8
08_port_buffers,2026-12-24,e7f5f59 (RTL 5d2f725),timing and layout sign-off,12.4,0,8.1,0,0,20536,116349,69.9
09_whole_signoff,2026-12-24,e7f5f59 (RTL 5d2f725),whole sign-off on run 08 (pass),12.4,0,8.1,0,0,20536,116349,69.9
10_stage_targets,2026-12-24,5cef590 (RTL 5d2f725),timing sign-off (stage balance fails),1.8,0,8.2,0,0,21201,122936,71.1
11_signed_off,2026-12-24,03c2eda (RTL 5d2f725),whole sign-off,12.4,0,8.1,0,0,20536,116349,69.9
12_release,2026-12-25,09a682a (RTL 5d2f725),whole sign-off --release (pass),12.4,0,8.1,0,0,20536,116349,69.9
13_eco1_hold_miss,2026-12-25,0cad7c4 (RTL 5d2f725 with the ECO 1 patch),ECO 1 routed on run 12; sign-off slack fails on hold,11.3,0,-12.5,0,0,20541,116394,69.9
13_eco1,2026-12-25,29a47b4 (RTL 5d2f725 with the ECO 1 patch),ECO 1 routed on run 12; whole sign-off --record (pass),10.8,0,8.1,0,0,20541,116396,69.9
14_release_1_1,2026-12-25,fe3bf5a (RTL 5d2f725 with the ECO 1 patch),whole sign-off --release of both configurations (pass),10.8,0,8.1,0,0,20541,116396,69.9
15_eco2_trial_split,2026-12-25,scratch copy of the ECO 2 script (RTL 5d2f725 with the ECO 1 patch),ECO 2 trial 3 on run 14: no tree pin over; own one-corner timing before repair,-1.5,,-15.8,0,,,,
15_eco2_trial_repeater,2026-12-25,scratch copy of the ECO 2 script (RTL 5d2f725 with the ECO 1 patch),ECO 2 trial 5 on run 14: lane 1 macros 19 to 21 ps less advance (C1); own one-corner timing,2.8,,2.2,0,,,,
15_eco2,2026-12-25,832ba90 (RTL 5d2f725 with the ECO 1 patch),ECO 2 routed on run 14; whole sign-off --record (pass),5.8,0,0.6,0,0,20545,116411,69.9
16_release_1_2_failed,2026-12-25,88a5d9d (RTL 5d2f725 with the ECO 1 patch),whole sign-off --release of three configurations; 1.0 and 1.1 pass; 1.2 fails faults (sram_gate clean command),5.8,0,0.6,0,0,20545,116411,69.9
17_release_1_2,2026-12-25,8d2e894 (RTL 5d2f725 with the ECO 1 patch),whole sign-off --release of three configurations (pass),5.8,0,0.6,0,0,20545,116411,69.9
18_eco3_trials,2026-12-25,eca0b46 to 24e881d (RTL 5d2f725 with the ECO 1 patch),ECO 3 trial layouts on release 1.2 (nine trials; ECO sessions' timing against sign-off),4.9,0,0.6,0,0,,118617,
19_eco3_signoff_stopped,2026-12-25,f72f9e3 (RTL 5d2f725 with the ECO 1 patch),sign-off of trial 7 stopped after 9 minutes (spare flops clocked 240 ps early),,,,,,,,
20_eco3,2026-12-25,24e881d (RTL 5d2f725 with the ECO 1 patch),ECO 3 layout; whole sign-off (31 passed; record failed: no row for the new configuration),4.9,0,0.6,0,0,20851,118617,70.5
21_eco3_record,2026-12-25,f1dd492 (RTL 5d2f725 with the ECO 1 patch),ECO 3 layout; whole sign-off --record (pass),4.9,0,0.6,0,0,20851,118617,70.5
22_release_1_3_failed,2026-12-26,97368e5 (RTL 5d2f725 with the ECO 1 patch),make signoff --release of four configurations: layouts and own checks pass; no sign-off ran (time record folder missing),,,,,,,,
23_release_1_3,2026-12-26,2914233 (RTL 5d2f725 with the ECO 1 patch),whole sign-off --release of four configurations (pass),4.9,0,0.6,0,0,20851,118617,70.5
24_eco4,2026-12-26,6387173 (RTL 5d2f725 with the ECO 1 and ECO 4 patches),ECO 4 layout; whole sign-off --record (pass),6.7,0,0.6,0,0,20851,118617,70.5
25_eco4_release_bars,2026-12-26,25a6257 (RTL 5d2f725 with the ECO 1 and ECO 4 patches),ECO 4 layout; whole sign-off --release of fassaite_armc_eco4 alone (pass),6.7,0,0.6,0,0,20851,118617,70.5
26_release_1_4_stopped,2026-12-26,d9276d0 (RTL 5d2f725 with the ECO 1 and ECO 4 patches),make signoff --release of five configurations: layouts and views pass; the ECO 4 sign-off found no 1.4 sources or netlist (stopped),,,,,,,,
27_release_1_4,2026-12-26,7b64b74 (RTL 5d2f725 with the ECO 1 and ECO 4 patches),whole sign-off --release of five configurations (pass),6.7,0,0.6,0,0,20851,118617,70.5
28_release_2_0_layout,2026-12-26,d45f497 (release 2.0 RTL; the five-lane netlist equals the one laid out),whole sign-off --record of the new layout (layout groups pass; bench groups rerun on the committed bench and pass),8.1,0,7.4,0,0,20466,115786,69.8
29_release_2_0,2026-12-26,cbf2c39 (release 2.0 RTL),make signoff --release from a clean checkout: whole sign-off (pass) and own and RTL checks (pass),8.1,0,7.4,0,0,20466,115786,69.8
