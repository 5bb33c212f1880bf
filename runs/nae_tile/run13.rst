Top run 13: the clean run
=========================

Top run 13 is the clean run: one ``make signoff NUM_CORES=14 RECORD=1`` in a
fresh clone of commit d8c585e, with an empty build folder and an empty
``HOME``, on a machine that had built nothing (``/var/cache`` empty). The
slice of the same run is slice run 12 (``runs/nae_slice/signoff.rst``). The
run started at 18:48 UTC.

Before its ECO stage began, the clone was moved on to commit a519a96, which
changes only ``flow/nae_tile/eco.tcl`` (an input listed at the shift hold
margin itself gets one buffer; a trial of the round's new shift sessions on
this run's ``8_lite.odb`` with a 30 ps margin had stopped on it). The stages
are keyed by the content of their inputs, so a ``make signoff`` at any later
commit with the same scripts finds every stage of this run made.

What changed against top run 12
-------------------------------

Run 12's sign-off run failed one class: hold in shift mode at five AXI4-Lite
inputs (``s_axil_araddr`` into ``u_lite_slave/request_address``), -7.9 ps at
SS and -0.5 ps at TT. In shift the lite flops take ``scan_clk`` through the
clock mux about 150 ps after the mean arrival to which the input delays
refer, and no stage after the shift hold stage, which works on placement
estimates, read shift mode. Two fixes at the causes (NAE tile design review,
L6):

- The shift hold stage (``flow/nae_tile/shift_hold.tcl``) sets the minimum
  input delay of the AXI4-Lite inputs 40 ps earlier, in that stage alone, so
  that its 20 ps repair margin covers the 28 ps that run 12 lost from the
  placement estimate to the routed extraction.
- The ECO round reads shift mode at SS and at TT on the route's extraction,
  one corner a session (``flow/nae_tile/eco_shift.tcl``), and its FF session
  buffers each register input under 10 ps ahead of the functional hold
  repair, keeping the functional setup at SS as for hold buffers.

Stages
------

Elapsed time and peak memory of each stage of the top
(``build/nae_tile/logs/stage_times.txt``). Stages 1 to 6 ran at 8 threads
beside the slice's sign-off run (6 jobs), 7 to 9 at 7 threads, the route and
the ECO round at 14, the final stage at 10::

    stage        threads  elapsed   peak memory
    1_synth         8      1.2 min   0.5 GB
    2_floorplan     8      0.4 min   0.8 GB
    3_pdn           8      4.5 min   2.8 GB
    4_scan          8      0.3 min   0.8 GB
    5_place         8     11.0 min   2.3 GB
    6_placed        8     22.5 min   2.8 GB
    7_cts           7      2.2 min   1.7 GB
    8_post_cts      7      8.2 min   1.8 GB
    8_shift         7     10.1 min   1.9 GB
    8_lite          7      0.7 min   1.3 GB
    9_grt           7     67.0 min   3.4 GB
    9_hold          7      3.3 min   2.8 GB
    10_route       14     68.0 min  21.9 GB
    11_named       14      0.0 min   0.3 GB
    11_extract     14      0.7 min   1.0 GB
    11_eco_slow    14      0.7 min   1.2 GB
    11_eco_shift_SS 14     0.7 min   1.2 GB
    11_eco_shift_TT 14     0.7 min   1.2 GB
    11_eco         14     75.1 min  26.1 GB
    11_final       10      3.4 min   4.0 GB
    views_SS        1      2.0 min   2.7 GB
    views_TT        1      1.7 min   2.1 GB
    views_FF        1      1.5 min   2.1 GB

Parts of ``make signoff`` (``build/signoff_times.txt``)::

    make slice-gds slice-handoff slice-views        18:48 to 19:23   35.3 min  peak 10.5 GB
    signoff run signoff/nae_slice.toml -j 6 --record 19:23 to 19:38  14.7 min  peak  6.8 GB
    make tile-gds tile-handoff                      19:23 to 00:10  286.8 min  peak 26.1 GB
    signoff run signoff/nae_tile.toml -j 14 --record from 00:10

The top's build alone took 4 hours 47 minutes, and the whole ``make
signoff`` up to the top's sign-off run 5 hours 22 minutes, against the 6
hours planned for all of it with the top's sign-off run (about 70 minutes in
top run 12) and the project's checks. The global route (67 minutes against
46 in run 12, most of it in the hold repair with both corners loaded), the
detailed route (68 against 54) and the ECO round (75) took the most.

- Synthesis, floorplan, grid, scan, placement, the clock tree and the
  post-tree stage gave run 12's figures again: placement repair put in 9,535
  buffers on 3,693 nets and resized 3,571 cells, the nine constant outputs
  got their own tie cells beside their pins, 797 output registers moved
  toward their pins, and the stage ended at setup +24.7 ps and hold +0.3 ps
  on placement estimates; the clock mux's test input was tapped from
  ``clknet_1_0_1_clk_regs`` 96 um from the mux; the post-tree stage ended at
  setup +11.7 ps and hold +8.6 ps (run 12: +11.7 ps).
- Shift hold: worst -22.7 ps before (the extra 40 ps at the AXI4-Lite inputs
  did not set the worst), the same 12 scan links from lite to core flops with
  two buffers each, 6,004 hold buffers (run 12: 5,854), +18.2 ps after.
- Global route: 0 overflow, 21.02% of M2 to M7 in use (run 12: 21.00%),
  1,280,392 um of guides; before repair setup +2.0 ps, 187 slew misses and
  569 long wires; 753 buffers in 661 nets and 36 resized; after repair setup
  +23.5 ps (run 12: +7.2 ps) and hold -12.3 ps with both corners loaded
  (``u_serializer/res_data[198]`` SI, the repair stopping short of its margin,
  RSZ-0064). The routing demand map (``congestion.png``, ``congestion.txt``)
  is this stage's.
- Hold stage at FF alone: -1.8 ps before, -0.9 ps after on 55 endpoints; the
  repair inserted nothing and stopped with RSZ-0064 (run 12: -13.3 to
  +4.0 ps).
- Detailed route: 0 violations after nine passes (22,509, 5,002, 3,391, 217,
  31, 16, 1, 1, 0; run 12: five passes), 683,806 vias.

The route as it came out
------------------------

The ECO round's first sessions read the routed layout on its own extraction,
one corner a session:

- SS, functional: setup +11.1 ps (``m_axi_rready``, run 12: +15.7 ps); two
  pins over the round's 270 ps slew target, ``u_slice7/scan_mode`` at 315 ps
  (run 12: 293 ps) among them, none over the 320 ps limit.
- SS, shift: hold -0.4 ps at ``u_lite_slave/bvalid`` SI, the only endpoint
  under 10 ps; the next is +31.3 ps. The AXI4-Lite inputs, at -7.9 ps in run
  12's sign-off, no longer come near the margin.
- TT, shift: hold +2.0 ps; six register inputs under 10 ps (``bvalid`` SI and
  five scan inputs of ``u_serializer/res_data``).
- FF, functional: hold -18.6 ps, TNS -99.4 ps (run 12: -8.9 ps).

The ECO round
-------------

- SS alone: the scan-mode driver of ``u_slice7`` upsized (BUFx16f to
  BUFx24); nine RVT cells on the ``m_axi_rready`` path swapped to LVT, five
  of them the reset synchronizer's hold buffers, as in run 12; setup +61.6 ps
  after the edits (new nets without parasitics); 11 register inputs under
  100 ps of setup written for the hold repair.
- FF alone: one buffer each on the six shift-mode inputs, then 78 functional
  hold buffers in two rounds, 84 buffers on 59 register inputs, none held
  back for setup; hold +12.1 ps after (new nets without parasitics); 84
  cells added, 10 resized or swapped, 145 nets changed; the guides of 65,193
  unchanged nets put back, and the block routed again in detail on them.
- Detailed route of the round: 0 violations after eight passes (22,316,
  5,051, 3,638, 109, 15, 2, 2, 0), 1,191,232 um of wire and 684,431 vias.
- Final: 571 instances named as their nets renamed ahead of the round's
  extraction, none left at the final stage; 1,605,239 filler cells.

Ports and interfaces
--------------------

Own sessions at SS on the final extraction, functional mode
(``scripts/port_slew.tcl`` and ``scripts/interface_delays.tcl`` as ``make
tile-port-slew`` and ``make tile-interfaces`` run them; ``port_slew.txt`` and
``interfaces.txt`` hold this run's lists). Sign-off does not judge ports.

- Output pins: 901, worst slew 68.1 ps (``s_axil_rresp[0]``, a constant
  output), median 44.0 ps, none over 150 ps (run 12: worst 67.6 ps; run 11:
  411 ps).
- Worst in-tile delay of each interface against its budget: edge stream
  input +79.1 ps (``edge_valid``), AXI4 read input +77.9 ps
  (``m_axi_arready``) and output +88.7 ps, result stream input +95.4 ps and
  output +100.2 ps (``res_valid``), pass-through +246.1 ps, AXI4-Lite
  +713.6 ps (run 12: every interface at least +81.8 ps).


Sign-off run of the top
-----------------------

``signoff run signoff/nae_tile.toml -j 14 --record`` first began at 00:10
UTC, when the top's build had ended, and stopped 27 minutes in with the
session that ran it (size, design, structure, equiv, bench, coverage,
gatesim, mutants, grid, rtl, lvs and crossings had passed by then). The
next session resumed ``make signoff NUM_CORES=14 RECORD=1`` in the same
clone and build folder at commit 1f520f8 (documents, ``flow/handoff.mk``,
and run 12's shift-hold row taken out of ``signoff/pending``, since a row
under which nothing fails makes ``slack`` fail). Every stage of both
levels was found made; the slice's sign-off run passed again (27 checks,
the same figures), and the top's ran from 01:08 to 02:47 UTC::

    SIGNOFF FAIL nae_tile (not signed off): 27 passed; failed: clocks;
      not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  clocks       11 of 13 items passed, 5790 s
          fail port_skew/func/SS/clk: 0.097758 ns (at most 0.0625),
            u_pass_through/pt_out_data[104]$_DFF_P_/CLK at 0.5035, mean 0.6012;
            507 of 1805 port registers over
          fail port_skew/func/TT/clk: 0.064754 ns (at most 0.0625),
            u_pass_through/pt_out_data[104]$_DFF_P_/CLK at 0.3878, mean 0.4526;
            1 of 1805 port registers over

Every other check passed, ``slack`` with all 39 items and ``electrical``
with all 13. Figures (``report.json`` of this run):

- Setup: functional +62.5 ps at SS, +199.4 ps at TT, +274.8 ps at FF;
  shift +1,185.0 ps at SS.
- Hold: functional +16.9 ps at SS, +24.5 ps at TT, +9.4 ps at FF; shift
  +26.4 ps at SS, +19.4 ps at TT, +10.3 ps at FF. Run 12's class, shift
  hold at the AXI4-Lite inputs (-7.9 ps at SS), is gone.
- Port skew 98.2 ps (limit 62.5 ps), clock skew 455.4 ps over all sinks
  (the divider and the core reset synchronizer's output stage, listed as
  clocked apart, included), clock-pin slew 46.2 ps.
- 1,191,232 um of wire, 684,431 vias, 0 router violations; 63,075 placed
  cells, 8,433.6 um2 of cell area.
- Power 126.87 mW at the workload; IR drop 1.34% (9.35 mV).

The failing registers are the pass-through's output registers, all behind
the clock gate ``u_pass_through/u_second_gate``: at SS their 512 clock pins
arrive at 0.531 ns on the median against the mean of 0.601 ns (sign-off's
``timing/func/SS/sta.tsv``), 507 of them more than 62.5 ps early; the
pass-through's input registers, behind ``u_first_gate``, arrive at 0.578 ns
on average, and no other register on a port path is outside the limit. The
gate takes its clock from an early point of the register tree (the gate's
output at 452 ps and its registers at 538 to 577 ps against about 640 ps
for the rest, read late on the final extraction). At FF the same registers
are 31 ps early and pass. Top run 11 had 38.5 ps at most; the output
registers have been moved toward their pins by placement repair since top
run 12 (NAE tile design review, L4), and top run 12's sign-off run did not
reach ``clocks``. This is design review L7. Its fix, in the ECO round, is
top run 14 (``runs/nae_tile/run14.rst``). The project's checks were started
on this layout and stopped once the fix was ready, since the layout
changes.
