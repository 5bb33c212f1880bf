Top run 20: top run 18's routed database with the split clock pin's chain held to the core's mean
===================================================================================================

Top run 20 is the ECO round of top run 18 run again from top run 18's routed
database (``10_route.odb``, kept: no input of an earlier stage changed), at
commit dc15345. Against top run 19 (``runs/nae_tile/run19.rst``) only the
chain ahead of a split clock pin changed: it is now sized from the mean
arrival of the registers behind the pin against the core's mean at SS, not
from the pin's arrival before the split. ``make tile-gds NUM_CORES=14`` ran
from 14:32 to 15:46 UTC on 29 December.

ECO round
---------

``build/nae_tile/logs/11_eco.log`` (4,004 s, 66.7 min; peak 26.7 GB):

- slow corner: 52 pins over the 270 ps slew target read on the routed
  extraction at SS (worst 481.8 ps at ``u_serializer/_7358_/A``); 21 nets
  buffered, 19 drivers upsized (AO22x1 to AO22x2, OR4x1 to OR4x2), 0 pins
  left; the serializer's output gate's clock pin split off by a BUFx12 at
  (344.0, 153.2) um. The gate's output read 578.5 ps before the split and
  506.9 ps after it (estimated), its 282 registers 662.1 ps on average
  against the core's mean of 658.0 ps, so no buffer went ahead of the pin
  (top run 19: three). 117 RVT cells on paths under 25 ps to LVT; two clock
  gates delayed by three buffers each (a fill buffer's beat gate, 64.6 ps
  early, and the pass-through's second gate, 69.0 ps early); its first look,
  new nets without parasitics, read setup -22.4 ps;
- shift sessions at SS and TT: one shift-hold buffer
  (``u_pass_through/first_valid``, at TT);
- fast corner: 63 nets changed by the slow corner's edits took placement
  estimates; hold -23.6 ps before its repair, 314 hold buffers on 114
  register inputs in four rounds, +12.1 ps after; 342 cells added, 136
  resized or swapped, 491 nets changed;
- reroute from the saved guides: violations after each pass
  ``25680 6505 5106 431 57 33 27 27 0``, 1,238,479 um, 746,787 vias.

The final stage (157.7 s) and GDS followed, to 15:46 UTC.

Sign-off
--------

``signoff run signoff/nae_tile.toml -j 14 --record`` on the final layout,
15:46 to 17:04 UTC (78 minutes) at commit dc15345::

    SIGNOFF FAIL nae_tile (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  clocks       10 of 13 items passed
          fail port_skew/func/SS/clk: 0.071992 ns (at most 0.0625),
            u_serializer/res_data[189]$_DFF_P_/CLK at 0.6935, mean 0.6215;
            178 of 1805 port registers over
          fail port_skew/func/TT/clk: 0.068615 ns, 106 of 1805 over
          fail port_skew/func/FF/clk: 0.065976 ns, 43 of 1805 over

Every other check passes. Figures of the run (``report.json``):

- Setup: functional +27.3 ps at SS (``res_ready`` into the enable of the
  serializer's first queue gate), +173.1 ps at TT, +250.5 ps at FF; into
  ``res_data[154]`` +34.5 ps; output setup at ``res_data[154]`` +52.9 ps
  (top run 19: +2.4 ps with the chain of three).
- Hold: functional +22.8 ps at SS, +25.2 ps at TT, +10.3 ps at FF; shift
  +40.0 ps at SS, +22.1 ps at TT, +9.6 ps at FF.
- Slew: no pin over at any corner; worst 311.2 ps at SS
  (``u_serializer/wire2997/A``, at most 320 ps).
- 8,978.9 um2 of the top's cell area, 1,238,479 um of wire, 746,787 vias,
  70,216 placed cells; power 150.91 mW over the all-hit window; IR drop
  11.19 mV (1.60%).

``runs/signoff.csv`` was not committed from this failing run.

Cause, read from the run's own timing facts (``timing/func/SS/sta.tsv``, the
latency of every register) and from what-if sessions that read the final
database and sign-off's extraction as sign-off's timing session does: the
ECO round's slow session reads late arrivals without on-chip variation and
the split nets on placement estimates, and took the 282 result registers
for 4.1 ps late; sign-off's measure (the midpoint of early and late latency
under on-chip variation) puts them 64 to 72 ps after the mean of 621.5 ps at
SS. A what-if session that reproduced sign-off's 72.0 ps then swapped the
output gate (ICGx1, RVT) for its LVT and SLVT cells of the same footprint:

====================  ==========  ==========  ==========  ====================
gate cell             SS (ps)     TT (ps)     FF (ps)     setup into res_data
                                                          [154] at SS (ps)
====================  ==========  ==========  ==========  ====================
ICGx1 RVT (as built)  72.0        68.6        66.0        +34.5
ICGx1 LVT             54.9        59.0        60.3        +18.1
ICGx1 SLVT            45.3        53.6        57.4        +8.8
====================  ==========  ==========  ==========  ====================

(latest result register after the mean; a session a corner). Swapping the
gate's 30 tree buffers to SLVT as well brought SS to 24.6 ps but setup to
-10.5 ps. Commit fa0de09 adds a stage after the ECO round
(``flow/nae_tile/clock_vt.tcl``) that makes that swap by rule, measured as
sign-off measures: top run 21.

What was not run
----------------

The project's checks, the IR per instance, the views, the hand-off SDC and
the hand-off were not run on this layout, and no layout picture was drawn.
