run_id,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,grt_overflow,drc_count,std_cell_area_um2,cells,utilization_pct,commit
place-01,mdf_slice,3_place,20.8,0.0,-9.7,,,2717.2,16270,53.8,8bdc75c
place-01,mdf_lookup,3_place,48.1,0.0,-9.8,,,,7319,29.7,8bdc75c
place-01,mdf_top,3_place in a scratch build before the top RTL was committed (9ef1dc6); not rerun,58.8,0.0,-0.4,,,,3825,2.3,8bdc75c
lookup-cts-01,mdf_lookup,cts stopped (CTS-0118),,,,,,,,,8bdc75c
slice-cts-01,mdf_slice,cts stopped (CTS-0118),,,,,,,,,8bdc75c
lookup-cts-02,mdf_lookup,4_cts,-31.5,-116.6,14.1,,,1522.0,11422,39.2,8bdc75c
lookup-cts-03,mdf_lookup,4_cts,-0.9,-1.0,6.6,,,1428.3,10120,36.8,8bdc75c
slice-cts-03,mdf_slice,4_cts,-52.0,-1138.5,7.6,,,3159.8,20636,62.6,8bdc75c
lookup-route-03,mdf_lookup,route stopped at fill (DPL-0050),,,,0,,,,,8bdc75c
slice-cts-04,mdf_slice,cts stopped (CTS-0105),,,,,,,,,8bdc75c
lookup-cts-05,mdf_lookup,4_cts,-21.2,-49.6,7.6,,,1410.1,9846,36.3,40ba7de
lookup-cts-06,mdf_lookup,4_cts,1.3,0.0,-127.0,,,1420.3,9978,36.6,bd985af
slice-cts-07,mdf_slice,4_cts,-24.5,-262.0,7.7,,,3155.7,20623,62.5,380057a
lookup-cts-07,mdf_lookup,4_cts,-1.3,-1.6,7.8,,,1431.6,10115,36.9,380057a
lookup-route-07,mdf_lookup,5_route stopped (38 DRC after 7 iterations),4.9,0.0,7.6,0,38,1439.9,10229,37.1,f6f3d33
slice-route-07,mdf_slice,5_route in detailed routing (8880 DRC after iteration 0),-24.2,-319.8,7.6,0,8880,3173.1,20870,62.8,f6f3d33
bench-01,all levels,RTL bench and mutants passed,,,,,,,,,7ae1577
bench-02,all levels,RTL bench coverage and mutants passed,,,,,,,,,f46fff8
ci-01,mdf_slice,make test passed in a clean checkout (7 min 53 s),,,,,,,,,e3e2617
lookup-fp-02,mdf_lookup,global route in a scratch checkout (detailed route stopped in its first pass),1.0,0.0,8.0,0,,1152.1,,52.9,e3e2617
lookup-route-08,mdf_lookup,5_route clean; 6_final stopped reading its SPEF (STA-1670),1.0,0.0,8.0,0,0,1371.7,9352,63.1,f557d28
lookup-route-09,mdf_lookup,6_final and GDS; sign-off timing and layout runs,127.3,0.0,-6.0,0,0,1371.7,9352,63.1,61708c1
slice-cts-08,mdf_slice,4_cts (first detailed pass left 8887 DRC; stopped for the density change),1.3,0.0,5.0,0,8887,2982.2,18150,59.0,2e927b7
top-cts-01,mdf_top,4_cts in a trial build against trial partition views,15.0,0.0,15.0,,,951.7,5832,3.1,2e927b7
lookup-route-10,mdf_lookup,6_final and GDS; whole sign-off run,112.4,0.0,0.8,0,0,1320.2,8499,60.7,2e927b7
slice-route-10a,mdf_slice,5_route stopped in the fourth detailed pass (768 DRC after the third),13.8,0.0,5.0,0,768,3012.8,18492,59.6,ecbed22
slice-route-10b,mdf_slice,5_route capped at two detailed passes (634 DRC); stopped before final,,,,0,634,,,,e89644e
slice-route-10,mdf_slice,6_final and GDS; whole sign-off run (FAIL on port skew and 2 slew pins),16.3,0.0,1.6,0,0,3018.8,18574,59.8,e89644e
top-route-01,mdf_top,6_final and GDS; sign-off stopped after equivalence failed on resp_data[28],-41.2,-52.7,-13.3,0,0,955.6,6044,3.1,671ccca
top-route-02,mdf_top,6_final and GDS; whole sign-off run,-24.3,-50.9,-13.0,0,0,958.5,6060,3.1,23969e3
flat-02,all levels,flat timing and clock tree over both levels (fail: top setup and hold; skew 135.5 ps),-24.3,,-13.0,,,,,,23969e3
slice-cts-11,mdf_slice,4_cts in a trial build (SRAMs on their own clock buffers),2.7,0.0,5.0,,,,18912,,70a9b3d
slice-route-11,mdf_slice,5_route in a trial build; ECO stage stopped in its first form (crash) and run again,1.3,0.0,5.0,0,0,,18412,,70a9b3d
top-cts-02,mdf_top,4_cts in a trial build (west branch over the lookup on M8),9.4,0.0,15.0,,,,5498,,70a9b3d
top-route-03,mdf_top,5_route in a trial build; 0 violations; session stopped after write_db (Tcl error),31.5,0.0,-13.1,0,0,,5506,,70a9b3d
signoff-01,mdf_slice,6_final and GDS from a clean checkout; whole sign-off run PASS (27) and release PASS (28),13.0,0.0,6.8,0,0,3027.4,18678,59.9,88d1593
signoff-01,mdf_lookup,6_final and GDS from a clean checkout; whole sign-off run PASS (27) and release PASS (28),153.9,0.0,6.2,0,0,1342.8,8800,61.7,88d1593
signoff-01,mdf_top,6_final and GDS from a clean checkout; whole sign-off run FAIL on routing (M8) and DRC (M8.S.5) and slew (3 pins),38.1,0.0,13.6,0,0,898.3,5408,,88d1593
flat-03,all levels,flat timing and clock tree over both levels of signoff-01 (pass at SS and FF; skew 67.5 ps),22.5,,6.8,,,,,,88d1593
top-cts-04,mdf_top,4_cts in a trial build (west branch round the lookup's north corner within M7),3.2,0.0,15.0,,,,5360,,6926bd0
top-route-04,mdf_top,global route in a trial build (M2 to M7; first session stopped on DPL-0036),3.5,0.0,12.2,0,,929.3,5628,,6926bd0
signoff-02,mdf_slice,6_final and GDS of signoff-01 kept (the ECO stage found nothing to repair); whole sign-off run PASS (27) and release PASS (28),13.0,0.0,6.8,0,0,3027.4,18678,59.9,2106894
signoff-02,mdf_lookup,6_final and GDS of signoff-01 kept (the ECO stage found nothing to repair); whole sign-off run PASS (27) and release PASS (28),153.9,0.0,6.2,0,0,1342.8,8800,61.7,2106894
signoff-02,mdf_top,pass 1: 6_final and GDS routed within M7; whole sign-off run FAIL on slew (12 pins at the lookup's east edge),3.1,0.0,12.8,0,0,943.6,5813,,6926bd0
signoff-02,mdf_top,pass 2: 6_final and GDS with detour chains across the lookup; whole sign-off run PASS (29) and release PASS (30),15.0,0.0,11.0,0,0,958.2,5901,,2106894
flat-04,all levels,flat timing and clock tree over both levels of signoff-02 pass 2 (func SS setup at the top -1.4 ps; clock tree passes; skew 72.0 ps),-1.4,,6.8,,,,,,2106894
top-route-05,mdf_top,6_final in a trial build (read gates of slice enables delayed one BUFx4; reset bound; ECO trim found nothing); flow hold -0.9 ps at SS; flat func SS top +28.3 ps and port budget pass against the partitions of signoff-02,36.8,0.0,-0.9,0,0,961.0,5937,,e982802
signoff-03,mdf_slice,6_final and GDS from a clean checkout (equal by SHA-256 to signoff-01); whole sign-off run PASS (27) and release PASS (28),13.0,0.0,6.8,0,0,3027.4,18678,59.9,00d40b0
signoff-03,mdf_lookup,6_final and GDS from a clean checkout (equal by SHA-256 to signoff-01); whole sign-off run PASS (27) and release PASS (28),153.9,0.0,6.2,0,0,1342.8,8800,61.7,00d40b0
signoff-03,mdf_top,6_final and GDS from a clean checkout with the read-gate delay and reset bound and ECO hold margin of 22 ps; whole sign-off run PASS (29) and release PASS (30),35.5,0.0,12.2,0,0,1032.9,6923,,00d40b0
flat-05,all levels,flat timing and clock tree over both levels of signoff-03 (pass in both modes at both corners; func SS setup at the top +24.0 ps; skew 70.5 ps); port budget passes,24.0,,6.8,,,,,,00d40b0
release13-run1,mdf_slice,6_final and GDS from a clean checkout; whole sign-off run PASS (27); release run stopped,12.7,0.0,6.5,0,0,3032.5,18746,60.0,c91d62c
release13-run1,mdf_lookup,6_final and GDS from a clean checkout; whole sign-off run PASS (27) and release PASS (28),122.5,0.0,3.8,0,0,1347.2,8856,61.9,c91d62c
release13-run1,mdf_top,5_route; ECO stage stopped with DRT-0222 on the drivers of unloaded buffers,9.6,0.0,12.0,0,,,,,c91d62c
trial-13a,mdf_top,6_final by hand from the route stage of release13-run1; sign-off timing FAIL (port-register skew 56.9 ps; 2 slew pins); flat timing and port budget pass; view comparison within 30 ps,38.1,0.0,13.0,0,0,1102.4,7545,,a74aac4
trial-13b,mdf_top,6_final by hand from the tree stage with chain tails moved and a second ECO pass (taken back); sign-off timing FAIL (setup -4.8 ps; port-register skew 49.7 ps; 2 slew pins),-6.3,-6.3,16.9,0,0,,7673,,3dd98c8
trial-13d,mdf_top,6_final from the tree stage (chain heads; ECO estimate of changed nets); sign-off timing FAIL on one slew pin (333.8 ps); port-register skew 37.9 ps,46.5,0.0,18.1,0,0,,7538,,1b3cf56
trial-13e,mdf_top,6_final from the route of trial-13d with changed nets at M2's RC; one slew pin over on the ECO's own extraction (339.7 ps); sign-off not run,24.5,0.0,6.5,0,0,,7511,,d5d97d8
trial-13f,mdf_top,6_final from the tree stage at 10 threads; sign-off timing PASS (electrical; slack; clocks); port-register skew 38.5 ps,31.0,0.0,17.0,0,0,1147.8,7681,,cb93962
signoff-04,mdf_slice,6_final and GDS from a clean checkout (release 1.3; equal by SHA-256 to release13-run1); whole sign-off run PASS (27) and release PASS (28),11.8,0.0,6.5,0,0,3032.5,18746,70.4,cb93962
signoff-04,mdf_lookup,6_final and GDS from a clean checkout (release 1.3; equal by SHA-256 to release13-run1); whole sign-off run PASS (27) and release PASS (28),122.5,0.0,6.7,0,0,1347.2,8856,71.7,cb93962
signoff-04,mdf_top,6_final and GDS from a clean checkout (release 1.3); whole sign-off run PASS (29); release run in the invocation FAIL on record alone (cell area 1147.8 against 1032.9 before the record was renewed),29.8,0.0,17.0,0,0,1147.8,7681,60.2,cb93962
signoff-05,mdf_slice,6_final and GDS from a clean checkout in one make signoff (release 1.3; netlist DEF and database equal to signoff-04); whole sign-off run PASS (27) and release PASS (28),11.8,0.0,6.5,0,0,3032.5,18746,70.4,595d6e0
signoff-05,mdf_lookup,6_final and GDS from a clean checkout in one make signoff (release 1.3; netlist DEF and database equal to signoff-04); whole sign-off run PASS (27) and release PASS (28),122.5,0.0,6.7,0,0,1347.2,8856,71.7,595d6e0
signoff-05,mdf_top,6_final and GDS from a clean checkout in one make signoff (release 1.3; netlist DEF and parasitics equal to signoff-04); whole sign-off run PASS (29) and release PASS (30),29.8,0.0,17.0,0,0,1147.8,7681,60.2,595d6e0
trial-14a,mdf_top,6_final by hand from signoff-04's route stage with the two ECO rounds (round 2 to 10 ps on round 1's own extraction); 571 hold delay cells (1692 in signoff-04); flat timing view comparison and port budget pass; sign-off 26 checks passed and none failed with DRC and record still running when recorded,27.2,0.0,10.0,,0,1075.8,6620,,748ca28
trial-14b,mdf_slice,4_cts by hand with the scan chains threaded down the clock tree; 382 hold delay cells at the tree stage (958 in signoff-04),3.2,0.0,5.1,,,2962.3,17789,58.6,748ca28
trial-14c,mdf_lookup,4_cts by hand with the scan chains threaded down the clock tree; 599 hold delay cells at the tree stage (743 in signoff-04),130.4,0.0,5.7,,,1331.6,8642,61.2,748ca28
trial-14d,mdf_slice,6_final by hand with the scan chains threaded down the clock tree; 537 hold delay cells (1334); sign-off 27 passed and record FAIL (wire length); power 17.826 mW against 17.784,13.8,0.0,5.5,0,0,2975.4,17955,58.9,748ca28
trial-14e,mdf_top,4_cts by hand with the scan chains threaded down the clock tree on signoff-04's partitions; 491 hold delay cells at the tree stage (525),4.3,0.0,15.0,,,941.3,5832,3.1,748ca28
trial-14f,mdf_lookup,6_final by hand with the scan chains threaded down the clock tree; 662 hold delay cells (813); sign-off 27 passed and record FAIL (setup and wire length); power 28.916 mW against 28.903,80.8,0.0,7.5,0,0,1336.2,8705,61.4,748ca28
trial-14g,mdf_top,stopped by hand in the route stage (top on the walked partitions with 0 ps tree and route hold margins); 373 hold delay cells at the tree stage,2.9,0.0,1.5,,,928.1,5703,3.0,748ca28
trial-14h,mdf_slice,4_cts by hand with the nearest-first walk down the clock tree; 452 hold delay cells at the tree stage,3.2,0.0,5.0,,,2967.5,17860,58.7,748ca28
release14-run1,mdf_slice,6_final and GDS from an empty build folder (the partitions' flow step alone); whole sign-off run PASS (27) and release PASS (28) in make signoff at d392fa1,11.8,0.0,6.5,0,0,3032.5,18746,70.4,f1e963c
release14-run1,mdf_lookup,6_final and GDS from an empty build folder (the partitions' flow step alone); whole sign-off run PASS (27) and release PASS (28) in make signoff at d392fa1,122.5,0.0,6.7,0,0,1347.2,8856,71.7,f1e963c
release14-run1,mdf_top,5_route; stopped by hand in the first ECO round (reset path into the lookup 273.1 ps at global route against the flow's 230 ps bound and 245.4 ps on the routed extraction); figures at global route,-52.9,-52.9,13.1,0,0,1024.2,6406,3.3,f1e963c
release14-run2,mdf_top,global route; stopped by hand in the route stage (u_slice1/rst_n 386.3 ps at global route against the flow's 290 ps bound with the distribution register at the west edge),-96.3,-220.9,12.0,0,,1019.1,6339,3.3,9aca25f
signoff-06,mdf_slice,6_final and GDS of release 1.4 in one make signoff (stages of release14-run1 found up to date); whole sign-off run PASS (27) and release PASS (28),11.8,0.0,6.5,0,0,3032.5,18746,70.4,fde259d
signoff-06,mdf_lookup,6_final and GDS of release 1.4 in one make signoff (stages of release14-run1 found up to date); whole sign-off run PASS (27) and release PASS (28),122.5,0.0,6.7,0,0,1347.2,8856,71.7,fde259d
signoff-06,mdf_top,6_final and GDS of release 1.4 in one make signoff with the ports' own reset synchronizer and two ECO rounds; 686 hold delay cells; whole sign-off run PASS (29) and release PASS (30),44.3,0.0,10.8,0,0,1084.7,6754,60.1,fde259d
flat-06,all levels,flat timing and clock tree over both levels of signoff-06 (pass in both modes at both corners; func SS setup at the top +25.5 ps; skew 71.0 ps); port budget and view comparison pass,25.5,,6.5,,,,,,fde259d
