run,description,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,"first synthesis at 16 lanes, 136.736 x 138.78 um, tag macros side by side",placed,138.1,0.0,0.5,241 tiles (placer estimate),not routed,10048
2,"scan enable tree and port buffers built, SLVT cells start as LVT, SI on own output",placed,134.3,0.0,0.1,0 (global route),not routed,10076
3,"tag macros stacked in one column, 130.848 x 145.26 um, core inset from the side edges",placed,140.0,0.0,-7.6,0 (global route),not routed,10060
4,"scan chains climb and return in each half, so both ends lie at the pin edge",placed,180.0,0.0,-7.6,not run (placement as run 3),not routed,10060
5,"clock tree, SRAM clock pins hung on the nearest ungated leaf (798 ps at the macros), rejected",cts,not repaired,not repaired,not repaired,not run,not routed,not measured
6,"SRAM pins on three channel buffers fed above the leaf buffers, hold repair at both corners",post-cts,16.0,0.0,-9.2,not run,not routed,10316
7,"SRAM channel buffers fed from the first buffer of the register tree",post-cts,-14.7,-14.7,8.4,not run,not routed,10331
8,"hold repair with 30 ps setup margin, then global route with the constraints read first",global route,29.7,0.0,0.2,0 (global route),not routed,10338
9,"detailed route, fill and extraction of run 8; one M4 spacing marker at the abutting tag macros",routed,56.9,0.0,7.1,0 (global route),1,10338
10,"tag macro 1 lowered by 2.16 um to clear the M4 access of rd_out[0], lone flops on trunk nets moved to the nearest leaf",routed,62.7,0.0,8.2,0 (global route),0,10325
11,"final stage of run 10 again with the tie cell and the two buffers that held scan_out low removed, with their wires (structure check failed on two drivers of scan_out[0] and scan_out[1] in the written netlist)",routed,62.7,0.0,8.2,0 (global route),0,10325
12,"the clean run: make signoff from a fresh clone at d8c585e on a new machine rebuilt the slice from RTL with run 11's figures; whole sign-off run SIGNOFF PASS (27 checks, --record) and release run SIGNOFF PASS (28 checks)",routed (whole and release sign-off runs: SIGNOFF PASS),62.8,0.0,8.2,0 (global route),0 (router); DRC passes,10325
13,"slice run 12 rebuilt by make from a fresh clone at 505d464 on a new machine: every database and view bit for bit (final.odb, LEF, Liberty), power and IR over the all-hit window of test=workload (15.932 mW against the whole run's 13.491 mW), signoff.csv renewed by --only power,ir --record; release run SIGNOFF PASS (28 checks) at 1b50b3d",routed (release sign-off run: SIGNOFF PASS),62.8,0.0,8.2,0 (global route),0 (router); DRC passes,10325
14,"slice rebuilt by make on a new machine from a1a8c55 (slice RTL and scripts as in slice run 13; sign-off figures, setup +62.8 ps, hold +8.2 ps, wire length and cell area as in run 13), 30.6 min of stages at 6 threads; the peak workload's new data (each edge inverting the one before it): window power 16.19 mW against 15.93 mW, IR VDD 0.470% and VSS 0.535% of 0.6% (the SRAM clock buffer, unchanged); whole sign-off run with --record SIGNOFF PASS (28 checks); release run at 003ad89 with the twelve bench runs SIGNOFF PASS (29 checks)",routed (release sign-off run: SIGNOFF PASS),62.8,0.0,8.2,0 (global route),0 (router); DRC passes,10325
