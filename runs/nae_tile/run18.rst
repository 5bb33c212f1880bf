Top run 18: the top with the RTL of commit 7268433 and the clock pin's slots kept clear
=======================================================================================

Top run 18 is top run 17 started again from the floorplan after commit
b2ed2ee, whose channel pin placement keeps the clock pin's layer clear
within its width and twice the layer's spacing (``runs/nae_tile/run17.rst``,
Detailed route). Synthesis and the slice (slice run 14) are those of top run
17: ``1_synth.v`` and the slice's hand-off views were unchanged, so ``make``
kept them. The floorplan placed ``clk`` on M5 at 281.340 um, with no other
M5 pin within 0.072 um.

The stages through the lite hold stage ran at commit b2ed2ee on 28 December
(19:09 to 19:51 UTC). The global route stage was then stopped unfinished and
``make tile-gds NUM_CORES=14`` started again from ``8_lite.odb`` at 21:15 UTC
at commit 5f66551, whose changes since b2ed2ee touch no input of a top
stage (records and README only). Its ECO round ran with the slow-corner
session of commit 068ddbe (below).

Stages
------

Elapsed time and peak memory of each stage
(``build/nae_tile/logs/stage_times.txt``)::

    stage        threads  elapsed   peak memory
    2_floorplan     8       0.2 min   0.8 GB
    3_pdn           8       2.5 min   2.8 GB
    4_scan          8       0.2 min   0.8 GB
    5_place         8       7.7 min   2.3 GB
    6_placed        8      15.2 min   2.8 GB
    7_cts           7       1.5 min   1.7 GB
    8_post_cts      7       6.3 min   1.8 GB
    8_shift         7       7.9 min   1.9 GB
    8_lite          7       0.7 min   1.3 GB
    9_grt           7      72.9 min   3.5 GB
    9_hold          7      27.5 min   3.0 GB
    10_route       14      58.5 min  23.0 GB
    11_eco         14      65.7 min  27.0 GB   (the ECO round's last session, with its reroute)
    11_final       10       2.4 min   4.1 GB

Placement and clock tree
------------------------

After placement (``logs/6_placed.log``) the repair reads setup +17.3 ps and
hold +1.3 ps on estimates (top run 17: +29.9 and +4.2 ps). The post-tree
stage put in 6,327 hold buffers (top run 17: 5,669), the shift hold stage
6,005 (5,694) and the lite hold stage 72 (269); the post-tree stage ends at
setup +14.6 ps and hold +5.5 ps, the shift stage at shift hold +18.4 ps, the
lite stage at +10.7 ps.

Global route
------------

``logs/9_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819043        651852           35.83%             0 /  0 /  0
    M3             2295713        506723           22.07%             0 /  0 /  0
    M4             1757080        458384           26.09%             0 /  0 /  0
    M5             1697815        228685           13.47%             0 /  0 /  0
    M6             1141323        223195           19.56%             0 /  0 /  0
    M7             1076311         26072            2.42%             0 /  0 /  0
    Total          9787285       2094911           21.40%             0 /  0 /  0

No overflow, 21.40% of M2 to M7 in use (top run 17: 21.16%), 1,304,141 um of
global-route wire. On the global route's parasitics the stage reads setup
-11.9 ps before its repair (the path into the clock divider's
``D``) and ends at setup -1.4 ps (``m_axi_rready``, an output port, against
its budget) and hold -4.3 ps at FF (the scan link from
``u_serializer/destination[14]`` into ``res_dest[14]``, whose capture clock
arrives 105 ps after its launch clock); six pins of
``u_miss_side/gen_fill[6].u_fill_buffer`` read a slew of up to 335 ps on the
estimate, over the SDC's 320 ps. Top run 17's stage ended at +42.7 ps. The
ECO round repairs setup at SS to its 25 ps target and slew to 270 ps on the
routed extraction.

Hold stage
----------

The hold stage at FF (``logs/9_hold.log``) found 549 endpoints under its
15 ps margin, worst -68.6 ps and TNS -17,034.5 ps, all in the serializer's
result registers, whose clock at FF arrives 160 ps after the queue
registers that feed them (537.4 against 377.6 ps). It inserted 32 hold
buffers and ended at +8.6 ps on its estimates (RSZ-0064: short of the 15 ps
margin); top run 17's stage inserted 228.

Detailed route
--------------

``logs/10_route.log`` counts the violations after each pass::

    25160  6442  4904  217  48  21  12  12  0

0 violations after nine passes, 1,238,379 um of wire, 744,780 vias. The clock
pin's neighbours that stopped top run 17's route are clear.

ECO round
---------

The round's slow-corner session read the routed extraction at SS: setup
-95.6 ps (TNS -136.5 ps) at ``u_serializer/res_data[165]`` and 52 pins over
the 270 ps slew target, the worst 481.8 ps at ``u_serializer/_7358_/A``
(``column_term[632]``, an AO22x1 driving one load 69 um away). Six of them
the round's rules of commit 9387050 could not mend: four QN nets of the
serializer's queue flops (SDFHx1, no stronger cell), whose loads stand within
16 um but which took 23 to 25 fF of routed wire (up to 377.1 ps, over the
SDC's 320 ps), two other flop nets, and the clock pin of the serializer's
output gate, 139 um from its leaf buffer ``clkbuf_leaf_20_clk`` (322.9 ps).
Commit 068ddbe gave the round two rules for them: a BUFx4f beside a driver
that has no stronger cell, and a BUFx12 halfway along the route from a
clock net's driver to a pin at least 40 um away. The round was started again
with them from the routed database:

- slow corner: 21 nets buffered, 5 drivers upsized, the output gate's clock
  pin split off by a BUFx12 at (344.0, 153.2) um, 185 RVT cells on paths
  under 25 ps to LVT, two clock gates delayed by three buffers each (a fill
  buffer's beat gate and the pass-through's second gate, 63.2 and 67.6 ps
  before the mean of 656.6 ps); its first look, new nets without parasitics,
  read setup -56.8 ps;
- fast corner: 59 nets changed by the slow corner's edits took placement
  estimates (the first use of commit 9387050's estimate on the top); hold
  -23.6 ps (TNS -1,669.3 ps) before its repair, 314 hold buffers on 114
  register inputs and one shift-hold buffer, +12.1 ps after; 342 cells
  added, 190 resized or swapped, 487 nets changed;
- reroute from the saved guides: violations after each pass
  ``25727 6691 5020 356 86 27 13 13 0``, 1,238,452 um, 747,171 vias.

The final stage and GDS followed (01:38 to 01:41 UTC).

A session that applied the round's edits to the routed database and read
the merged estimates (``eco_round.spef``) at SS, run beside the reroute,
found setup -21.7 ps at ``u_serializer/res_data[154]``: the split moves the
output gate's clock earlier (on placement estimates, 578.5 to 506.9 ps at
the gate's output), and the result registers' paths carry three hold
buffers each, sized for the late clock. Commit 778e14b makes the round keep
a split pin's clock arrival with a chain of BUFx12 ahead of it (three here);
tried in the slow-corner session alone on this run's routed database
(first look after all edits: setup +28.0 ps), it has not run through a
reroute.

Sign-off
--------

``signoff run signoff/nae_tile.toml -j 14 --record`` on the final layout,
01:41 to 02:44 UTC (63 minutes) at commit 068ddbe::

    SIGNOFF FAIL nae_tile (not signed off): 28 passed; failed: electrical;
      not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 5 pins over; worst eco_slew_7/A 0.4227 ns (at most 0.32),
            u_serializer/g_column[2].u_collect/_532_/Y 0.3543 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst eco_slew_7/A 0.3313 ns (at most 0.32)
          fail slew/shift/SS and slew/shift/TT: the same pins

The slews over 320 ps at SS (``timing/func/SS/max_slew.rpt``) are
``eco_slew_7/A`` 422.7 ps, ``u_serializer/g_column[2].u_collect/_532_/Y``
354.3 ps, ``eco_slew_0/A`` 348.0 ps, ``eco_slew_11/A`` 326.5 ps and
``eco_slew_9/A`` 325.1 ps: the input pins of the round's own slew buffers
and one driver in the serializer. Every other check passes, among them
slack, clocks, drc, lvs, routing, crossings, power, ir, levels and the bench
groups. Figures of the run (``report.json``):

- Setup: functional +15.8 ps at SS (``u_serializer/high_enable[0]`` into
  ``res_data[154]``, the path that the estimate above read at -21.7 ps),
  +173.2 ps at TT and +251.1 ps at FF (``lite_phase`` into the divider);
  shift +4,917 ps at SS.
- Hold: functional +25.3 ps at SS, +27.2 ps at TT, +9.9 ps at FF (the scan
  link from ``u_serializer/g_queue[1].entry_data[136]`` into
  ``g_queue[0].entry_data[228]``); shift +40.9 ps at SS, +24.4 ps at TT,
  +9.9 ps at FF.
- 8,978.8 um2 of the top's cell area (top run 14: 8,434.5), 1,238,450 um of
  wire, 32,440 cells synthesized, 48,740 timed endpoints.
- Power 150.90 mW over the all-hit window at the new data (top run 16,
  earlier data: 147.83 mW); ``ir`` passes.

With ``--record`` the run wrote its 17 figures to ``runs/signoff.csv``; since
the run fails, that file was not committed and keeps the figures of the
last passing runs.

Cause, as read in the final database (``final.odb``): the four
``eco_slew_*`` buffers over the limit are the round's midpoint buffers of
``column_term[632]``, ``[633]``, ``[639]`` and ``[746]``. Each is driven by
an AO22x1 or AO221x2 of ``g_column[2].u_collect`` at x 378 to 388 um and
stands at x 345 to 349 um after legalization, about 40 um from its driver,
with its load, an OR4x1, another 30 um on. The midpoint rule halves the
wire but leaves the weak driver on the first half, so the buffer's input
(and the AO22x1's output ``_532_/Y``) still reads up to 423 ps. A rule that
also takes the driver's next drive strength, or, with no stronger cell,
puts the buffer a third of the way from it, is commit f46901d; on this run's
routed database its slow-corner session upsizes 19 drivers (AO22x1 to
AO22x2 among them) and moves the two AO221x2 nets' buffers, with a first
look of setup +28.0 ps. It has not run through a reroute or sign-off. The
congestion map and the layout picture of this region were not drawn.

What was not run
----------------

The round's redo with commit 778e14b was started at 02:35 UTC and stopped
in its first sessions, to leave the cores to the sign-off run. The
project's checks, the IR per instance, the views, the hand-off SDC and the
hand-off were not run on this layout, and no layout picture was drawn.
