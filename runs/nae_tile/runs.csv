run,description,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,"first top synthesis (32,186 cells besides the slices), regions for the pass-through stages, the central block and the fill buffers",global placement,not measured,not measured,not measured,1.129 (placer estimate),not routed,not measured
2,"drain gates given to the region of one of their slices, central block split 12 um for the serializer registers, SI on one tie cell",repair (detailed placement failed),13.8 (before legalization),0.0 (before legalization),not measured,1.127 (placer estimate),not routed,not measured
3,"drain gates only where all inputs come from one slice, SI on the flop's own output, regions removed before legalization, scan_en tree not built",placed,1.9,0.0,-0.7,1.114 (placer estimate; global route not finished),not routed,159087
4,"placed on the routed slice's hand-off views; broadcast columns and collection terms as modules of their own (32,406 cells), four top chains stitched by location",placed,-72.5,-88.9,0.0,not measured,not routed,158925
5,"register tree without the slice pins, slice H-tree, lite divider on its own root, slices and lite domain balanced by repeaters, hold repaired per mode",clock tree and hold repair,-140.7,-557.7,6.7,739 (global route with 10 extra iterations),not routed,159770
6,"run 5 with the reset synchronizer kept on its leaf (no tree net within 40 um) and 20 congestion iterations",global route (stopped: overflow),-141.2,-602.0,6.7,184 (all in the south ring under slices 5 and 6),not routed,not measured
7,"south pins at the mouths of the three south channels (M5 and M7), core reset synchronizer at the spine centre and moved to a tree net 131 ps earlier, scan ports 250 ps outside in func, 4 ns outside in shift",global route (stopped: overflow),13.5,0.0,8.5,"7,302 (south-west corner: the AXI4-Lite slave and register file in the ring under slice 4)",not routed,159755
8,"lite modules in a spine region above the lite channel, detailed route, fill, GDS and hand-off views; instances named as their own net renamed in the final stage",routed (whole sign-off run),-66.4,-72.1,-71.3 (shift SS; functional -4.2 at FF),0 (global route),0 (router); DRC passes,160011
9,"run 8 restarted at the clock tree: one tie cell per constant load, slew and capacitance repair with 40% and 20% margins and 150 um wires, setup margin 30 ps and hold margin 25 ps at global route, shift hold margin 20 ps; clock mux placed beside the divider before the tree (moved back by the tree builder)",routed (whole sign-off run),12.5,0.0,"-14.5 (shift SS, 7 endpoints; functional -3.8 at FF, 2)",0 (global route),0 (router); DRC passes,160844
10,"run 9's routed database patched by the ECO stage on its extracted wires: clock mux test input tapped from the register tree, two buffers on each of 12 lite-to-core scan links, nine weak buffers of long constant outputs resized, hold repaired at FF alone with 6 ps margin (24 buffers), block routed again in full",routed (whole sign-off run),3.5,0.0,"-0.7 (FF, 1 endpoint, functional and shift)",0 (ECO global route),0 (router); DRC passes,160848
11,"run 10's patched database patched again by a second ECO round: at SS alone, 14 long single-load nets split by a BUFx4f at the midpoint, 7 drivers upsized, 8 RVT cells on the worst setup path swapped to LVT; at FF alone, 94 BUFx2 hold buffers on 90 register inputs (12 ps margin, setup at SS kept); unchanged nets keep the first round's guides and the block is routed again in detail",routed (whole sign-off run: SIGNOFF PASS),29.0,0.0,"+8.0 (shift removal at FF; hold +10.2 at FF)",0 (ECO global route),0 (router); DRC passes,160857
12,"the flow that mends in their stages the classes of runs 10 and 11 (constant outputs with their own tie cell beside the pin, output registers toward their pins, 45% slew margin and 100 um wires from placement on, the clock mux tap and the lite-to-core scan link buffers in the tree and shift hold stages, a hold stage at FF alone) and one ECO round after the route (81 hold buffers, 9 LVT swaps, one driver upsized), built end to end by make",routed (whole sign-off run: slack fails),46.3,0.0,"-7.9 (shift SS, 5 endpoints; functional +12.7 SS, +12.8 FF)",0 (global route),0 (router); DRC passes,see run12.rst
13,"the clean run: make signoff from a fresh clone at d8c585e (ECO stage at a519a96) on a new machine; shift hold fixed at its cause (40 ps more margin at the AXI4-Lite inputs in the shift hold stage; shift-mode sessions at SS and TT in the ECO round, 6 buffers); ECO round 84 hold buffers, 9 LVT swaps, one driver upsized","routed (whole sign-off run: clocks fails, port skew 98.2 ps at SS; every other check passes)","62.5 (sign-off, SS)",0.0,"+9.4 (sign-off, functional FF; shift +26.4 SS, +19.4 TT, +10.3 FF)",0 (global route),0 (router); DRC passes,8433.6 (sign-off)
14,"the clean run of run 13 continued: its ECO round again with the clock gate of the pass-through output registers delayed by three tree buffers (commit f95d510), 86 hold buffers on 61 inputs, reroute 0 violations in seven passes","routed (whole sign-off run: SIGNOFF PASS, 28 checks)","60.4 (sign-off, SS)",0.0,"+5.4 (sign-off, functional and shift FF)","0 (global route, run 13)",0 (router); DRC passes,8434.5 (sign-off)
15,"the clean run of runs 13 and 14 continued: the ECO round reads input hold against the tile's flat mean clock arrival too (commit fbfa04d), 12 shift-mode and 93 functional hold buffers, reroute 0 violations in six passes; make signoff RELEASE=1","routed (release sign-off run: SIGNOFF PASS, 29 checks; make check-all check-scan check-reset-x pass)","63.1 (sign-off, SS)",0.0,"+5.9 (sign-off, functional and shift FF)","0 (global route, run 13)",0 (router); DRC passes,8435.0 (sign-off)
16,"release 1.0.1 rebuild from a fresh clone of 505d464 on a new machine with slice run 13 (slice run 12's layout bit for bit); resumed after a stop at the detailed route, which was started again from the hold stage's database (commit 6159a99); ECO round with four clock gates delayed and 85 hold buffers, reroute 0 violations in eight passes","routed (sign-off --only timing: slack fails, hold at FF -6.8 ps on 10 scan links into the park buffer's slot 28; --only power,ir --record passes)","+40.2 (sign-off, SS)",0.0,"-6.8 (sign-off, functional and shift FF)","0 (global route)",0 (router); DRC not run,not measured
17,"the top with the RTL of commit 7268433 (F1 to F3) from synthesis on a new machine with slice run 14; the hold stage put in 228 buffers; the detailed route stopped at its pass limit with two M7 spacing violations between the clk pin and its neighbours on the next tracks, fixed in the floorplan (b2ed2ee), so the run ends at the route",routed with 2 violations (detailed route),"+42.7 (global route stage, estimate)",0.0,"+15.5 (hold stage at FF, estimate)","0 (global route, 21.16%)","2 (router, M7 spacing at the clk pin)","160991 (cells, after the hold stage)"
18,"top run 17 again from the floorplan with the clock pin's channel slots kept clear (b2ed2ee): global route 0 overflow (21.40%), hold stage 32 buffers, detailed route 0 violations in nine passes; ECO round with commit 068ddbe's slew rules (21 nets buffered, the serializer output gate's clock pin split off, 314 hold buffers), reroute 0 violations, final and GDS; the whole sign-off run passes slack at every mode and corner but fails electrical on five pins over 320 ps at SS in the serializer (worst eco_slew_7/A 422.7 ps), so the layout is not signed off","final (whole sign-off run: SIGNOFF FAIL, electrical only)",+15.8 (sign-off SS),0.0,+9.9 (sign-off FF),"0 (global route, 21.40%)",0 (router and ECO reroute); sign-off drc and lvs pass,8978.8 (top cell area)
19,"top run 18's routed database with the ECO round of commit a70a9c3 (weak-driver slew rule f46901d, chain of three BUFx12 ahead of the split clock pin 778e14b): 21 nets buffered, 19 drivers upsized, 308 hold buffers, reroute 0 violations in nine passes; the whole sign-off run passes electrical (worst 280.0 ps) but fails clocks: 282 result registers 118.4 ps after the mean at SS (limit 62.5 ps)","final (whole sign-off run: SIGNOFF FAIL, clocks only)",+2.4 (sign-off SS),0.0,+9.8 (sign-off FF),"0 (global route, run 18)",0 (router and ECO reroute); sign-off drc and lvs pass,8979.2 (top cell area)
20,"top run 18's routed database with the ECO round of commit dc15345 (the split clock pin's chain sized to the core's mean: no buffer): 21 nets buffered, 19 drivers upsized, 314 hold buffers, reroute 0 violations in nine passes; the whole sign-off run fails clocks alone: the 282 result registers up to 72.0 ps after the mean at SS (limit 62.5 ps), mended by the Vt stage of fa0de09","final (whole sign-off run: SIGNOFF FAIL, clocks only)",+27.3 (sign-off SS),0.0,+9.6 (sign-off FF),"0 (global route, run 18)",0 (router and ECO reroute); sign-off drc and lvs pass,8978.9 (top cell area)
21,"top run 20's ECO round with the stage of commit fa0de09 after it: the serializer's output gate from ICGx1 RVT to SLVT (its 282 result registers from 72.0 to 45.3 ps after the mean at SS), final and GDS; whole sign-off run with --record","final (whole sign-off run: SIGNOFF PASS, 29 checks)",+8.8 (sign-off SS),0.0,+9.6 (sign-off FF),"0 (global route, run 18)",0 (router and ECO reroute); sign-off drc and lvs pass,8978.9 (top cell area)
