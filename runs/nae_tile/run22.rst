Top run 22: the clock tree balanced against the slice's measured clock
======================================================================

Top run 22 rebuilds both levels on a new machine with an empty build folder,
with the two changes that mend the clock balance across the levels: the tree
stage balances the slice pins against the slice's own clock arrival as its
hand-off views give it (commit 3197c03, ``flow/nae_tile/cts.tcl`` and
``slice_clock.tcl``), and a stage after the clock gate stage holds each
slice within 40 ps of the top's mean at SS (``make tile-slice-balance``,
``flow/nae_tile/slice_balance.tcl``, commits 3197c03 and b55bd21). The RTL
is that of commit 7268433. ``make slice-gds slice-handoff slice-views``
started at 00:47 UTC on 30 December, ``make tile-gds tile-handoff`` at
01:48 UTC.

Slice
-----

``make slice-gds slice-handoff slice-views`` took 25.6 minutes (peak
10.6 GB). The slice's whole sign-off run (``signoff run
signoff/nae_slice.toml -j 6``, 13.5 minutes beside the top's build) gave
``SIGNOFF PASS``, 29 checks, and its ``record`` check passed 18 of 18
figures against ``runs/signoff.csv``, which holds slice run 14's: the slice
rebuilt with slice run 14's figures (setup +62.8 ps, hold +8.2 ps, 16.19 mW).

The clock balance's cause
-------------------------

Top run 21 missed the clock balance across the levels at SS (``make
check-targets``: ``u_slice3`` 63.6 ps and ``u_slice7`` 63.3 ps before the
top's mean, limit 62.5 ps). The tree stage balanced the mean late arrival
at the eight slice pins plus a fixed 270 ps for the slice's own tree
against the mean late arrival at the top's scan flops. ``slice_clock.tcl``
on the slice's hand-off netlist, extraction and constraints reads the
slice's own tree as::

    slice clock at SS: 2598 registers, mean 205.06 ps, from 189.04 to 236.46 ps; late arrivals' mean 221.93 ps
    slice clock at FF: 2598 registers, mean 125.63 ps, from 114.27 to 152.54 ps; late arrivals' mean 135.36 ps

so the fixed figure was 48 ps over the slice's late mean and 65 ps over its
midpoint, which the check reads. To measure what that did, the tree stage
of commit f4c7834 (the fixed 270 ps) ran once more, by hand, on
this run's placed database in a scratch folder, beside the stage with the
measured figure; ``make tile-levels-look`` then read both databases as the
check reads the final layout (each register at the midpoint of its early
and late arrival at SS under on-chip variation, each slice instance as its
pin's arrival plus the slice's 205.06 ps), here on placement estimates::

    tree stage, fixed 270 ps:   top mean 629.0 ps; u_slice0 -36.3, u_slice1 -37.0, u_slice2 -58.7, u_slice3 -59.4,
                                u_slice4 -36.2, u_slice5 -36.9, u_slice6 -58.6, u_slice7 -59.3
    tree stage, measured:       top mean 584.2 ps; u_slice0 +8.5, u_slice1 +7.8, u_slice2 -13.9, u_slice3 -14.6,
                                u_slice4 +8.5, u_slice5 +7.9, u_slice6 -13.8, u_slice7 -14.5

With the fixed figure the slices stood up to 59.4 ps before the top's mean
at the tree stage already, against top run 21's 63.6 ps on its final
layout; the stages after the tree added the rest. The tree's loop, which
adds repeaters at the head of the register tree until the two sides agree,
put in 6 repeaters with the fixed figure and 4 with the measured one, so
the top's registers now stand about 45 ps earlier. The east slices
(``u_slice2``, ``3``, ``6``, ``7``) stand about 22 ps before the west ones:
the trunk enters the spine between the halves, and the east half's pins
lie nearer to it.

The trim of the slice balance stage, tried on the fixed figure's tree
database (placement estimates, target 40 ps), took the east half's buffer
and then the spine's centre buffer from LVT to RVT and left the slices
between 21.7 and 30.1 ps before the top's mean.

On this run's later databases (placement estimates; the routed figures
follow)::

    8_post_cts   top mean 581.2 ps; u_slice0 +9.2 ... u_slice3 -12.1 (east -11.9 to -12.1, west +9.2 to +9.7)
    8_lite       top mean 584.3 ps; west +7.7 to +8.5, east -13.9 to -14.7
    9_grt        the same as 8_lite (placement estimates)

Stages
------

``build/nae_tile/logs/stage_times.txt``::

    stage        threads  elapsed
    1_synth         8       1.0 min
    2_floorplan     8       0.3 min
    3_pdn           8       3.0 min
    4_scan          8       0.2 min
    5_place         8       9.2 min
    6_placed        8      16.2 min
    7_cts           7       1.7 min (with the slice clock reading)
    8_post_cts      7       4.8 min
    8_shift         7       6.1 min
    8_lite          7       0.6 min
    9_grt           7     120.6 min
    9_hold          7      ROUTE_PLACEHOLDER

A first start of the tree stage at 01:42 UTC failed at once: the running
``make`` had read the rule before the slice clock reading was added to it,
and the new ``cts.tcl`` found no ``slice_clock_SS.txt``. ``make`` was
started again and redid the stage with the new rule.

The post-tree stage put in 6,466 hold buffers (top run 18: 6,327), the
shift hold stage 6,120 (6,005) and the lite hold stage 76 (72). The post-tree
stage ends at setup +16.8 ps and hold +5.5 ps on its estimates.

Global route
------------

``logs/9_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819043        651722           35.83%             0 /  0 /  0
    M3             2295713        504423           21.97%             0 /  0 /  0
    M4             1757080        459446           26.15%             0 /  0 /  0
    M5             1697815        231832           13.65%             0 /  0 /  0
    M6             1141323        225103           19.72%             0 /  0 /  0
    M7             1076311         26318            2.45%             0 /  0 /  0
    Total          9787285       2098844           21.44%             0 /  0 /  0

No overflow, 21.44% of M2 to M7 in use (top run 18: 21.40%). On the global
route's parasitics the stage reads setup -56.1 ps before its repair and
-0.4 ps after it, and hold -102.5 ps (3,683 endpoints under its 25 ps
margin; worst the scan link into ``u_serializer/res_dest[14]``) before and
-71.1 ps after 297 hold buffers (RSZ-0064), in its session of both corners.
The stage took 120.6 minutes against top run 18's 72.9, most of it in that
hold repair.

Hold stage
----------

The hold stage at FF alone (``logs/9_hold.log``) found 349 endpoints under
its 15 ps margin, worst -31.5 ps (TNS -453.3 ps, the same scan link), put
in 10 hold buffers and ended at +14.3 ps on its estimates.
