Top run 12
==========

Top run 12 is the first top built end to end by ``make`` with the flow that
mends, in the stages that cause them, the classes that the two ECO rounds of
top runs 10 and 11 patched on the routed database, and that follows the
detailed route with one ECO round. Synthesis, floorplan, grid, scan and
placement are those of run 11 (the stages' databases are the same bit for
bit); everything from placement repair on is new.

It was built in a worktree of commit 186cc9c with the scripts of b736c1a
(the flow) and db22ce8 (the scan views), through ``make`` alone, with the
stage folder seeded by the stages up to placement that ``make`` had made in
a clone at 85b0c5b (their input keys equal; the placement stage, run again
for its new chain-order list, wrote the same database). The slice is slice
run 11, which the same worktree rebuilt from its checkout with the same
hand-off views and signed off again (``SIGNOFF PASS``, 28 checks, the same
figures).

What changed, by class
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - class
     - patched in runs 10 and 11 by
     - now made right in
   * - constant outputs
     - the first round resized their BUFx2 to BUFx6f; still up to 462 ps of
       slew at the port (own report, run 11)
     - placement repair: a tie cell of its own and the port's buffer beside
       each pin (9 ports)
   * - the clock mux's test input
     - the first round tapped it from the register tree (539 ps of slew at
       SS before)
     - the clock-tree stage, by query: the input net of the nearest
       second-level register tree buffer (``clkbuf_2_0_0_clk_regs``, 96 um
       from the mux), the same tap
   * - scan links from lite to core flops
     - two buffers each in the first round (12 links)
     - the shift hold stage, the same two buffers on the same 12 links,
       ahead of its repair
   * - slew on long nets
     - 14 midpoint buffers and 7 upsized drivers in the second round
     - placement repair and global route: 45% slew margin, wires cut at
       100 um (the estimates read slew of 60 to 150 um nets 10% low at the
       median and 45% at the 90th percentile against run 10's extraction)
   * - hold at FF
     - 24 buffers at 6 ps (first round), 94 at 12 ps (second)
     - a hold stage at FF alone on the global route (15 ps), and the one
       ECO round on the extracted route (12 ps)
   * - result outputs far from their pins
     - none
     - placement repair moves each output register toward its pin by half
       the difference of its port and input slacks at 2.4 ps a micron (at
       most 60 um); output buffers are BUFx4f

Stages
------

Elapsed time and peak memory of each stage (``logs/stage_times.txt``; the
placement stage and synthesis were run again once for the chain-order list
and a changed ``flow/common.mk``, and wrote the same databases)::

    stage        threads  elapsed   peak memory
    6_placed        8     16.5 min   2.8 GB
    7_cts           7      1.8 min   1.7 GB
    8_post_cts      7      7.5 min   1.8 GB
    8_shift         7      9.9 min   1.8 GB
    8_lite          7      0.6 min   1.3 GB
    9_grt           7     45.6 min   3.4 GB
    9_hold          7      4.3 min   2.8 GB
    10_route       14     54.0 min  22.2 GB
    11_named       14      0.0 min   0.3 GB
    11_extract     14      0.8 min   1.0 GB
    11_eco_slow    14      0.7 min   1.2 GB
    11_eco         14     88.1 min  25.5 GB
    11_final       10      2.4 min   4.0 GB
    views_SS        1      1.7 min   2.7 GB

The route and the ECO round shared the machine with a second build (below)
until 16:35, when that build was held; the ECO round's detailed route took
32 minutes for its first pass against 16 for its second.

- Placement repair: the nine constant outputs each got their own tie cell
  and their buffer beside the pin, and the two shared tie cells went;
  ``repair_design`` (45% slew margin, 100 um wires) put in 9,535 buffers on
  3,693 nets and resized 3,571 cells (run 11's placement repair: 5,740 and
  1,794); 797 output registers moved toward their pins (226 result data,
  26 result destination, 511 pass-through, 33 read address, one
  pass-through valid), by 26 to 30 um for the result registers and 60 um
  for the pass-through ones; setup +24.7 ps at the end of the stage with
  placement estimates (run 11's: +15.6 ps).
- Clock tree: the mux's test input from ``clknet_1_0_1_clk_regs`` beside
  ``clkbuf_2_0_0_clk_regs``, 96 um from the mux, the net that the first
  ECO round of run 10 had chosen.
- Shift hold: 12 scan links from lite to core flops, two buffers each;
  5,854 hold buffers in the stage's repair.
- Global route: 0 overflow, 21.00% of M2 to M7 in use; before repair
  setup +28.6 ps, 183 slew misses and 534 long wires (run 9: -4.1 ps, 1,257
  and 565), 702 buffers put in (run 9: 2,156); after repair setup +7.2 ps
  (the output ``m_axi_rready`` behind the core reset synchronizer) and hold
  -0.2 ps with both corners loaded (run 9: +32.5 and +16.6 ps).
- Hold stage at FF alone: -13.3 ps before (AXI4-Lite write data into the
  register file, paths between ``lite_clk`` and ``clk``), +4.0 ps after;
  the repair stopped short of its 15 ps margin (RSZ-0064).
- Detailed route: 0 violations after five passes (22,263, 4,732, 3,696,
  145, 0), 1,189,394 um of wire.

The route as it came out
------------------------

The ECO round's first sessions read the routed layout on its own extraction,
one corner a session:

- SS: setup +15.7 ps (``m_axi_rready``); two pins over the round's 270 ps
  target and none over the 320 ps limit (``u_slice7/scan_mode`` 293 ps and
  ``u_slice3/scan_mode`` 274 ps).
- FF: hold -8.9 ps, TNS -78.8 ps, on 56 register inputs under the round's
  12 ps margin.

Run 10's route (the first ECO round's full reroute of run 9) had read
setup +3.5 ps, seven pins over the slew limit up to 438 ps and hold
-0.7 ps at FF; run 9's route had read setup +12.5 ps, 246 slew misses (up
to 1.18 ns on a tie net) and shift hold -14.5 ps at SS.

The ECO round
-------------

- SS alone: the scan-mode driver of ``u_slice7`` upsized (BUFx16f to
  BUFx24); the nine RVT cells on the ``m_axi_rready`` path swapped to LVT,
  five of them the reset synchronizer's hold buffers; setup read +58.0 ps
  after the edits (new nets without parasitics); 14 register inputs under
  100 ps of setup written for the hold repair.
- FF alone: 81 hold buffers on 56 register inputs in two rounds, none held
  back for setup; hold +12.2 ps after (new nets without parasitics); 81
  cells added, 10 resized or swapped, 139 nets changed; the guides of the
  64,565 unchanged nets put back; detailed route 0 violations after nine
  passes (22,200, 4,879, 3,443, 184, 17, 10, 9, 9, 0), 1,189,506 um of wire
  and 678,835 vias.
- Final: no instance named as a net; 1,607,040 filler cells.

Ports before and after
----------------------

Own sessions at SS on each run's final extraction, functional mode
(``make tile-port-slew``, ``make tile-interfaces``; ``port_slew.txt`` and
``interfaces.txt`` hold run 12's lists). Sign-off does not judge ports.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - top run 11
     - top run 12
   * - output pins over 320 ps of slew
     - 6 (all constant outputs)
     - 0
   * - worst output pin slew
     - 461.9 ps (``s_axil_bresp[0]``)
     - 67.6 ps (``s_axil_bresp[0]``)
   * - median output pin slew
     - 82.0 ps
     - 44.1 ps

Worst in-tile delay of each interface against what its port delay leaves of
the cycle, counted from the mean clock arrival (inputs from the pin to the
capturing register or clock gate, outputs from the mean arrival to the pin):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - interface, direction
     - top run 11: delay of budget (slack)
     - top run 12: delay of budget (slack)
   * - edge stream, in
     - 384.2 of 446.4 ps (+62.2)
     - 349.3 of 433.8 ps (+84.5)
   * - edge stream, out
     - 480.3 of 750.0 ps (+269.7)
     - 456.5 of 750.0 ps (+293.5)
   * - AXI4 read, in
     - 277.8 of 345.4 ps (+67.5)
     - 419.3 of 501.1 ps (+81.8)
   * - AXI4 read, out
     - 537.7 of 625.0 ps (+87.3, ``m_axi_rready``)
     - 529.1 of 625.0 ps (+95.9, ``m_axi_arvalid``)
   * - result stream, in
     - 372.1 of 413.8 ps (+41.7)
     - 327.2 of 425.9 ps (+98.6)
   * - result stream, out
     - 721.0 of 750.0 ps (+29.0, ``res_data[191]``)
     - 651.7 of 750.0 ps (+98.3, ``res_valid``)
   * - pass-through, in
     - 186.0 of 430.2 ps (+244.3)
     - 178.9 of 426.6 ps (+247.7)
   * - pass-through, out
     - 425.5 of 750.0 ps (+324.5)
     - 352.2 of 750.0 ps (+397.8)
   * - AXI4-Lite, in
     - 387.6 of 1,180.4 ps (+792.9)
     - 344.3 of 1,176.2 ps (+831.8)
   * - AXI4-Lite, out
     - 507.2 of 1,250.0 ps (+742.8)
     - 557.9 of 1,250.0 ps (+692.1)

The result data outputs no longer bind: their registers moved 26 to 30 um
toward the channel between slices 6 and 7, and their output buffers are
BUFx4f. The worst result output is now ``res_valid``, behind the core reset
synchronizer.

Whole sign-off run
------------------

``signoff run signoff/nae_tile.toml -j 14 --record`` from the worktree,
started at 16:57. Every check that had finished when this record was
written passed but ``slack``::

    FAIL  slack        37 of 39 items passed
          fail hold/shift/SS: -0.007889 ns (at least 0), s_axil_araddr[1] to
          u_lite_slave/request_address[1]$_DFFE_PP_/D; 5 of 27890 endpoints miss
          fail hold/shift/TT: -0.000512 ns (at least 0), s_axil_araddr[0] to
          u_lite_slave/request_address[0]$_DFFE_PP_/D; 1 of 27890 endpoints miss

Passed: size, structure, bench, equiv, design, coverage, placement,
gatesim, mutants, crossings, grid, rtl, lvs, macros, parasitics,
electrical (no pin over a slew, capacitance or fanout limit), corners and
drc.

Worst slack by mode and corner (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode, corner
     - setup
     - hold
     - top run 11
   * - func, SS
     - +46.3 ps
     - +12.7 ps
     - setup +29.0, hold +20.6 ps
   * - func, TT
     - +201.6 ps
     - +20.3 ps
     - +208.9, +17.2 ps
   * - func, FF
     - +276.3 ps
     - +12.8 ps
     - +276.2, +10.2 ps
   * - shift, SS
     - +4,972.9 ps
     - **-7.9 ps**, removal +21.9 ps
     - hold +22.0 ps
   * - shift, TT
     - +5,249.0 ps
     - **-0.5 ps**, removal +17.1 ps
     - +17.2 ps
   * - shift, FF
     - +5,403.1 ps
     - +3.8 ps, removal +12.5 ps
     - +10.2 ps, removal +8.0 ps

The shift-mode misses are AXI4-Lite inputs into the lite slave's address
register. In shift, the lite flops take ``scan_clk`` through the clock mux:
at SS the mux's test input arrives at 541 ps (the tap's BUFx2 drives 20 fF
of wire to the mux with 168 ps of slew) and the flops at 712 ps, 150 ps
after the 562 ps mean to which the input delays refer, while the inputs'
own path to the register is 156 ps. The shift hold stage repaired these
inputs on placement estimates with 20 ps to spare; the ECO round reads
functional hold only, so nothing looked at them on the extracted route. In
top run 11 the same paths kept +22.0 ps. The row is in ``signoff/pending``.

Project checks
--------------

- ``make check-scan-tile`` on run 12's final netlist: the traced order of
  all 20 chains equals the stitching stages' view (29,552 flops); both
  random starts shift and capture; 384 captured bits depend on the start,
  all on the masked-flop list. It passes.
- ``make tile-size``: 32,398 cells after synthesis, 62,441 placed at the top
  (14,535 hold buffers among them), 15,098 taps and end caps; the tile holds
  294,987 instances as placed with 48 SRAMs, fill left out.
- Not run on this layout: ``check-flat``, ``check-ir``, ``check-targets``
  (they read the sign-off run's outputs, which were not complete when this
  record was written).

The clean run
-------------

A fresh clone at 186cc9c ran ``make signoff NUM_CORES=9`` from an empty
build folder (started 13:25):

- slice: ``make slice-gds slice-handoff slice-views`` in 26 min 18 s (10.5 GB
  at its peak); its sign-off run beside the top's build in 10 min 11 s:
  ``SIGNOFF PASS nae_slice: 28 passed``, the figures of slice run 11 (setup
  +62.8 ps, hold +8.2 ps, 13.49 mW), its databases and hand-off views equal
  to slice run 11's bit for bit;
- top: every stage up to the clock tree gave run 12's databases bit for
  bit; the post-tree stage, from the same ``7_cts.odb`` at the same thread
  count, read +11.6 ps where run 12 read +11.7 ps, and from there the
  layouts differ; its global route read +30.1 ps before repair (run 12:
  +28.6), and its hold stage at FF ended at -14.2 ps (run 12: +4.0 ps);
- its detailed route started at 15:36 and was held at 16:35, so that top run
  12's ECO round and sign-off run had the machine, and it ends unfinished
  with this session. ``make signoff`` in the same clone resumes at the
  detailed route.

The clean run ran under ``nice``, which did not hold it back behind run 12:
the two ran in separate sessions, and the scheduler shares the processor
between sessions first.
