First global route of the top
=============================

Global route of top run 5 (after the clock trees and hold repair) did not
clear its overflow. The stage's own route, with 50 congestion iterations,
was stopped after 50 minutes in its extra iterations. A copy of the same
database routed with ``-allow_congestion`` and 10 extra iterations gave the
congestion table and map::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1818964        630083           34.64%             4 /  0 / 261
    M3             2295713        472167           20.57%             0 /  4 / 298
    M4             1757080        443613           25.25%             3 /  0 / 131
    M5             1697815        241054           14.20%             0 /  4 / 11
    M6             1141323        243502           21.34%             2 /  0 / 37
    M7             1076311         22068            2.05%             0 /  1 /  1
    Total          9787206       2052487           20.97%             9 /  9 / 739

The spine itself routes: its west-east cut at the middle channel holds 1,764
nets against 2,972 M4 and M6 tracks (59%). The 516 congested edges of the
report fall in two places:

- 270 of them lie on one column at x = 375 um over slice 6, all on the net
  ``net7511``: the clock branch of ``u_core_reset_sync/u_second``, which the
  clock step had moved onto a tree net 133 um away, on the far side of the
  slice. Over a slice only M7 is free, and that column sits under an M7
  strap, so the branch has no vertical track at all.
- About 240 lie in the south ring under slices 5 and 6 (x 260 to 300 um,
  y 0 to 8 um), horizontal, 1 to 5 over a capacity of 12 to 24, on nets of
  the register file, the serializer and the AXI4-Lite and result ports.

The clock step now only takes a tree net within 40 um for the reset
synchronizer; none lies there, so the flop stays on its leaf and the two
outputs it gates keep their setup miss of 70 to 73 ps. Top run 6, built so
from the clock tree on, stopped at global route with the overflow down to
184, all of it in the south ring::

    M2             1818964        641927           35.29%             4 /  0 / 74
    M3             2295713        491333           21.40%             0 /  2 / 28
    M4             1757080        445383           25.35%             3 /  0 / 54
    M6             1141323        239400           20.98%             2 /  0 / 28
    [ERROR GRT-0116] Global routing finished with congestion.

    congested edges by 20 um square: (280, 0) 125, (260, 0) 59 The ring
needs the placement to keep logic out of it beyond the port buffers. A first
try, soft placement blockages over the north and south rings in the
placement stage of a separate build, made the global placer diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

so the placement stage is unchanged. Blockages on the ring under slices 5
and 6 alone, or a region for the register file in the spine, are the next
tries.

Pins at the channel mouths
--------------------------

Top run 7 moved the south pins from over slices 5 and 6 to the mouths of the
three channels between the south slices, so that their wires run straight up
the channels, and gave the scan ports 250 ps outside in the functional mode
and every port 4 ns in shift. After the tree and hold repair the top's
functional setup slack was +13.5 ps (TNS 0, placement parasitics), shift
setup +1,151.8 ps, and hold +8.5 ps, +10.0 ps in shift and +10.0 ps on the
crossings at FF. Global route overflowed more than before::

    M2             1818927        666764           36.66%             9 /  0 / 3138
    M3             2295713        509677           22.20%             1 /  8 / 3149
    M4             1757080        456424           25.98%             5 /  0 / 551
    M5             1697815        227490           13.40%             0 /  5 / 453
    Total          9787169       2082057           21.27%            16 / 13 / 7302

All but a few dozen of the overflowing edges lie within x 100 to 140 um and
y 0 to 40 um, at the south-west channel. The placer had pulled the AXI4-Lite
slave and the register file (about 1,900 cells, 2,832 cells in that window
with their buffers) towards their pins into the 5 um ring under slice 4 and
the channel mouth. Run 8 gives those modules and the lite reset
synchronizers a region in the spine above that channel.

The lite modules in the spine
-----------------------------

Top run 8 gives the AXI4-Lite slave, the register file and the two lite
reset synchronizers a region in the spine above the channel between
``u_slice4`` and ``u_slice5`` (x 117.0 to 167.0 um, y 163.4 to 218.9 um),
and moves the core reset synchronizer's cells to the spine centre after
global placement. The placement stage's log::

    region lite             1309 cells in 117.0 163.4 167.0 218.9

After the tree and hold repair (5,783 hold buffers in the functional
session, 205 in the shift session and 4 on the crossings at FF) the
functional setup slack was +20.3 ps (TNS 0), hold +7.3 ps, shift setup
+1,189.9 ps and hold +9.6 ps, and the crossings at FF +10.0 ps. Global route
then had no overflow::

    M2             1818872        605582           33.29%             0 /  0 /  0
    M3             2295713        479347           20.88%             0 /  0 /  0
    M4             1757080        463899           26.40%             0 /  0 /  0
    M5             1697815        225452           13.28%             0 /  0 /  0
    M6             1141323        244610           21.43%             0 /  0 /  0
    M7             1076311         16394            1.52%             0 /  0 /  0
    Total          9787114       2035284           20.80%             0 /  0 /  0

Repair on global-route parasitics inserted 813 buffers in 397 nets and 496
hold buffers; setup then had 14.0 ps to spare and hold 9.7 ps, with 49,940
cells placed.

The routing demand map of this run (``make tile-congestion``; grey is under
the slices, where only M7 is free, and red is at the router's capacity)
showed the demand in the spine centre, around the central block, and in the
channels. Its table counted 2,757 gcells of M3 at the router's capacity,
none of M3 to M7 over it; M2 read up to 1.05 of its tracks less the
adjustment, where the router, which also counts the pin shapes, reported no
overflow. The ``congestion.png`` and ``congestion.txt`` now in
``runs/nae_tile/`` are top run 13's (3,102 gcells of M3 at capacity, M2 up
to 1.05).
