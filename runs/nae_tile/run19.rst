Top run 19: top run 18's routed database with the weak-driver slew rule and a chain behind the split clock pin
===============================================================================================================

Top run 19 is the ECO round of top run 18 run again from top run 18's routed
database (``10_route.odb``, kept: no input of an earlier stage changed), at
commit a70a9c3, which holds the round's two changes since top run 18: a
chain of the tree's BUFx12 ahead of a split clock pin that brings the cell's
output back to its arrival before the split (commit 778e14b), and the
weak-driver slew rule, by which a midpoint slew buffer's driver takes its
next drive strength or, with none, the buffer stands a third of the way from
it (commit f46901d). ``make tile-gds NUM_CORES=14`` ran from 03:47 to 05:11
UTC on 29 December.

ECO round
---------

``build/nae_tile/logs/11_eco.log`` (4,468 s, 74.5 min; peak 27.2 GB):

- slow corner: 52 pins over the 270 ps slew target read on the routed
  extraction at SS; 21 nets buffered, 19 drivers upsized, the serializer's
  output gate's clock pin split off by a BUFx12 at (344.0, 153.2) um, with a
  chain of three BUFx12 ahead of it (the gate's output estimated at 506.9 ps
  after the split against 578.5 ps before it); 56 RVT cells on paths under
  25 ps to LVT; two clock gates delayed by three buffers each; its first
  look, new nets without parasitics, read setup +28.0 ps;
- shift sessions at SS and TT: no shift-hold miss;
- fast corner: 66 nets took placement estimates; hold -23.6 ps before its
  repair, 308 hold buffers on 109 register inputs and one shift-hold buffer,
  +12.2 ps after; 339 cells added, 75 resized or swapped, 483 nets changed;
- reroute from the saved guides: violations after each pass
  ``25265 6633 4943 402 71 19 5 5 0``, 1,238,125 um, 746,116 vias.

The final stage (160.6 s) and GDS followed, to 05:11 UTC.

Sign-off
--------

``signoff run signoff/nae_tile.toml -j 14 --record`` on the final layout,
05:11 to 06:24 UTC (73 minutes) at commit a70a9c3::

    SIGNOFF FAIL nae_tile (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  clocks
          fail port_skew/func/SS/clk: 0.11836 ns (at most 0.0625),
            u_serializer/res_data[153]$_DFF_P_/CLK at 0.7418, mean 0.6235;
            282 of 1805 port registers over
          fail port_skew/func/TT/clk: 0.099415 ns, 282 of 1805 over
          fail port_skew/func/FF/clk: 0.088593 ns, 282 of 1805 over

The electrical check, which failed top run 18, passes: the worst slew is
280.0 ps at SS (``u_serializer/wire2997/A``, at most 320 ps) and no pin is
over at any corner. Every other check passes, among them slack, drc, lvs,
routing, crossings, power and ir. Figures of the run (``report.json``):

- Setup: functional +2.4 ps at SS (``u_serializer/res_data[154]`` to its
  output port), +171.8 ps at TT, +251.0 ps at FF; shift +979.4 ps at SS.
- Hold: functional +24.5 ps at SS, +25.0 ps at TT, +9.8 ps at FF (the scan
  link from ``u_serializer/g_queue[1].entry_data[136]`` into
  ``g_queue[0].entry_data[228]``); shift +9.8 ps at FF.
- 8,979.2 um2 of the top's cell area, 1,238,125 um of wire, 746,116 vias,
  70,213 placed cells.
- Power 150.92 mW over the all-hit window; IR drop 11.19 mV (1.60%).

``runs/signoff.csv`` was not committed from this failing run.

Cause, read with an own timing session on the final database at SS (not a
sign-off check): the clock of the 282 result registers runs from
``clkbuf_leaf_20_clk`` (387 ps) through the split BUFx12 (97.5 ps, 17.2 fF
of load) and the chain of three BUFx12 to the output gate's clock pin at
577 ps, and reaches the registers at about 725 ps, 118 ps after the core's
mean. The chain restored the arrival before the split, but that arrival was
itself about 100 ps late for these registers; top run 18's round, with the
split and no chain, passed clocks. Commit dc15345 sizes the chain from the
registers' mean arrival against the core's mean instead (as the round
already sizes a clock gate's delay); tried in the slow-corner session alone
on top run 18's routed database, it reads the 282 registers 4.1 ps late on
estimates and puts no buffer in.

What was not run
----------------

The project's checks, the IR per instance, the views, the hand-off SDC and
the hand-off were not run on this layout, and no layout picture was drawn.
