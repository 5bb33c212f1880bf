Top run 17: the top with the RTL of commit 7268433
==================================================

Top run 17 rebuilds the top from synthesis for the RTL changes of commit
7268433 (NAE tile design review, F1 to F3), on a new machine with an empty
build folder. Its slice is slice run 14, built on the same machine from the
same RTL and scripts as slice run 13, with the same figures
(``runs/nae_slice/signoff.rst``). ``make tile-route`` started at 15:54 UTC
at commit 7268433, once the slice's hand-off views were written. The
commits after it and before the detailed route ended changed no input of a
top stage through the route: the bench, the documents, the records, the
ECO round's scripts (``flow/nae_tile/eco.tcl``, ``eco_edits.tcl``,
``flow/scripts/spef_merge.py``) and ``make eco-gap``. The ECO round's
scripts are inputs of ``make tile-eco`` only.

Stages
------

Elapsed time and peak memory of each stage
(``build/nae_tile/logs/stage_times.txt``)::

    stage        threads  elapsed   peak memory
    1_synth         8       0.8 min   0.4 GB
    2_floorplan     8       0.2 min   0.8 GB
    3_pdn           8       3.2 min   2.8 GB
    4_scan          8       0.2 min   0.8 GB
    5_place         8      12.9 min   2.3 GB
    6_placed        8      16.3 min   2.8 GB
    7_cts           7       1.7 min   1.7 GB
    8_post_cts      7       9.7 min   1.8 GB
    8_shift         7      18.3 min   1.9 GB
    8_lite          7       0.7 min   1.3 GB
    9_grt           7      59.0 min   3.4 GB
    9_hold          7       3.7 min   2.9 GB
    10_route       14      58.9 min  21.0 GB

The stages up to the hold stage ran beside other work of up to 8 threads
(the slice's sign-off runs, bench builds and a CI-like ``make test``); the
route ran beside nothing else.

Placement and clock tree
------------------------

After placement (``logs/6_placed.log``) the repair reads setup +29.9 ps and
hold +4.2 ps on estimates. The post-tree stage put in 5,669 hold buffers,
the shift hold stage 5,694 and the lite hold stage 269; after the shift
stage shift hold reads +17.6 ps at its corner, and functional setup after
the post-tree repair +17.9 ps.

Global route
------------

``logs/9_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819089        647037           35.57%             0 /  0 /  0
    M3             2295713        505001           22.00%             0 /  0 /  0
    M4             1757080        452114           25.73%             0 /  0 /  0
    M5             1697815        223231           13.15%             0 /  0 /  0
    M6             1141323        221390           19.40%             0 /  0 /  0
    M7             1076311         22446            2.09%             0 /  0 /  0
    Total          9787331       2071219           21.16%             0 /  0 /  0

No overflow, 21.16% of M2 to M7 in use (top run 16: 21.0%). The stage's
repair on the global route's parasitics ends at setup +42.7 ps and hold
+11.6 ps.

Hold stage
----------

The hold stage at FF (``logs/9_hold.log``) found 56 endpoints under its
15 ps margin, worst -44.5 ps and TNS -1,852.1 ps, and inserted 228 hold
buffers; it ends at +15.5 ps on its estimates. In top runs 13 and 16 the
same stage inserted none. Since commit 6159a99 the detailed route reads this
stage's database, so these buffers reach the layout.

Detailed route
--------------

``logs/10_route.log`` counts the violations after each pass::

    22302  4310  3163  138  7  3  3  2  2  2  ...  2  6  2  ...  2  7  2  2  2
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1199806 um.
    Total number of vias = 682797.

The route stopped at its pass limit with two violations left
(``reports/drt_violations.rpt``)::

    violation type: Metal Spacing
        srcs: net:clk net:res_dest[25]
        bbox = (281.3760, 0.0000) - (281.4080, 0.2990) on Layer M7
    violation type: Metal Spacing
        srcs: net:clk net:res_valid
        bbox = (281.3120, 0.0000) - (281.3440, 0.2350) on Layer M7

Both lie at the south edge between pins of the central channel. The
clock net from ``clk`` carries the tree's non-default rule (``CTS_NDR_0``,
M7 width 32 and spacing 64 dbu, twice the layer's 32), and the channel's pin
placement had put ``clk`` on an M7 track with ``res_valid`` and
``res_dest[25]`` on the next tracks, 64 dbu away on each side. No wire of
the rule's spacing fits between them. The slot order follows the mean x of
each pin's cells, so in earlier runs the clock pin had happened to get
neighbours that left room.

Fix: the channel's pin placement keeps every slot of the clock pin's layer
within its width and twice the layer's spacing free of other pins (commit
b2ed2ee). Tried on this run's placed database, ``clk`` lands on M5 at
283.452 um with its nearest M5 neighbours 96 dbu away. The change moves the
floorplan, so the top starts again from the floorplan stage as top run 18,
and top run 17 ends at this route.

ECO round trial
---------------

The round's commands (``make tile-eco``'s recipe, 6 threads) ran on a copy
of this routed database outside the build folder, with the scripts of
commit b2ed2ee. The slow corner's session swapped eight cells to LVT and
upsized one driver and delayed no clock gate, so no net changed and the
fast corner's session read the extraction as it was
(``logs/11_eco.log``)::

    ECO: 0 nets changed by the slow corner's edits take placement estimates
    ECO fast corner, after the slow corner's edits
    worst slack min 10.4
    ECO: 5 buffers for shift hold on 5 register inputs
    ECO: clock clk at FF: top mean 363.9 ps over 8679 registers, flat mean 349.6 ps over 29463, offset -14.3 ps
    ECO: 58 hold buffers on 37 register inputs; 0 left for setup
    ECO fast corner, after the hold buffers (their own nets without parasitics)
    worst slack min 12.1
    ECO: 58 cells added, 9 resized or swapped, 95 nets changed

The trial's reroute was stopped after 33 minutes, still in the router's
set-up, to leave the cores to top run 18; its final hold was not measured.
So the new legalization of the slow corner's cells and the new order of the
session ran on the top, but the estimate and ``flow/scripts/spef_merge.py``
did not, since nothing called for them; they were tried on the slice only
(commit 9387050).

What was not run
----------------

The final stage, GDS, sign-off, the project's checks, power and IR and the
hand-off were not run on this layout. The ECO round's sessions were run on a
copy of its routed database, outside the build folder, to try the round's
new estimate of the changed nets on the top (below).
