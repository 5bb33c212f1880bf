Tag macro gap and lone clock flops
==================================

Run 10 of ``runs.csv`` rebuilds the slice from the floorplan to the GDS with
two changes that clear the failures of run 9. Synthesis is the netlist of
run 9, and the build went to a separate folder, so the run 9 build is
unchanged.

Tag macro gap
-------------

In run 9 tag macro 0 stood directly on tag macro 1, and pin ``rd_out[0]`` of
the upper macro, 0.048 um above its lower edge, had no legal M4 access::

    violation type: Metal Spacing
        srcs: net:tag_read_data0\[0\] inst:u_tag1/u_macro
        bbox = (16.8580, 102.7200) - (16.8820, 102.7680) on Layer M4

Tag macro 1 now stands 2.16 um lower, at y = 58.56 um, and tag macro 0 keeps
its place against the north core edge. The step is 8 rows and 45 M4 tracks,
so both macros keep the same offset to the rows and tracks as before. The
soft blockage of the tag pin channel reaches down to the new lower edge. In
the placed database no row and no cell lies in the gap.

Lone flops on trunk nets
------------------------

The clock step now looks, after the tree is built, for flops whose clock pin
is on a net that also drives tree buffers. Each one is moved to the leaf net
of the same branch (below the same clock gate, or below none) whose buffer is
nearest, if that buffer is nearer than the present driver. On the run 9 tree
the step finds two such flops::

    gen_lane\[11\].u_lane/product\[5\]$_DFF_P_ moved from clknet_1_0__leaf_s4_clock (8.9 um) to clknet_leaf_0_s4_clock (3.5 um)
    s1_set\[4\]$_DFF_P_ moved from clknet_2_2_0_clk_regs (73.0 um) to clknet_leaf_3_clk_regs (2.8 um)

The run 10 tree, built on the new placement, has none::

    lone flops on trunk nets: 0, moved to a leaf: 0

Results
-------

Setup is at the slow corner and hold at the fast corner. The routed figures
are after fill and extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - worst setup slack after the tree
     - 20.8 ps
     - 24.6 ps
   * - hold buffers after the tree
     - 1,497
     - 1,496
   * - worst setup slack, global route
     - 29.7 ps
     - 37.6 ps
   * - worst hold slack, global route
     - 0.2 ps
     - 9.2 ps
   * - overflow, global route
     - 0
     - 0
   * - design area
     - 10,338 um2
     - 10,325 um2
   * - worst setup slack, routed
     - 56.9 ps
     - 62.7 ps
   * - total negative slack, routed
     - 0
     - 0
   * - worst hold slack, routed
     - 7.1 ps
     - 8.2 ps
   * - router violations
     - 1
     - 0
   * - detailed route, elapsed
     - 64 min (4 threads)
     - 35 min (6 threads)

The router reached zero violations in its sixth iteration (5,569, 593, 355,
9, 1 and 0).

Sign-off
--------

``signoff run --only timing,layout`` on the routed slice of run 10 passed
all 14 groups that it ran (antennas are not applicable to the kit). The two
items that failed in run 9 now read::

    routing rules: 0 violations
    clocks slew/func/TT: 22.676 ps (at most 60), s2_features[123]$_DFF_P_/CLK; 0 of 2598 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup slack
     - 56.9 ps
     - 62.8 ps
   * - hold slack
     - 7.1 ps
     - 8.2 ps
   * - worst clock pin slew, typical corner
     - 73.9 ps
     - 22.7 ps
   * - cell area
     - 3,231.9 um2
     - 3,218.7 um2
   * - wire length
     - 153,340 um
     - 151,350 um
   * - power
     - 13.54 mW
     - 13.49 mW

The hand-off views (abstract, netlist, SPEF and a Liberty file for each
corner) were written from the routed database.

Not checked
-----------

The floorplan check of the slice still requires the two tag macros to abut,
so it now fails on the tag column::

    FAIL the tag macros are not one column below the north core edge

That check must accept the 2.16 um gap before it can pass again. As long as
it fails on the column, it also skips the tag pin channel in its keep-out
check. The gap and the blockage were checked by hand on the placed database.
The check on a damaged copy and the two constraint faults still fail as they
should.

DRC and LVS were not run on this layout. The lone flop step moved nothing in this run, so its effect on the routed
slice was not seen. It was run on the run 9 tree only to see that it finds
``s1_set[4]``.
