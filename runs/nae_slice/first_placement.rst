First placement of the slice
============================

Runs 1 and 2 of ``runs.csv`` took the first synthesis of ``nae_slice`` through
floorplan, power grid, scan swap, global placement, repair and detailed
placement. Timing is at the slow corner with ideal clocks and placement
parasitics.

Synthesis
---------

At 16 lanes the slice synthesized to 21,367 cells (2,765 um2 of standard cells
and 2,598 flops besides the six macros). A second synthesis at 12 lanes, made
for the count only, gave 16,381 cells (about 2,130 um2 and 2,022 flops). Of the
16-lane cells 7,563 (35.4%) were SLVT.

Scan enable left unbuffered
---------------------------

Run 1 met setup with 138.1 ps to spare but ended with 2,615 slew violations::

    scan_en                               320.00 25122.71 -24802.71 (VIOLATED)
    u_bank2/_1_/A                         320.00  545.75 -225.75 (VIOLATED)
    scan_mode                             320.00  358.00  -38.00 (VIOLATED)

The functional SDC holds ``scan_en`` and ``scan_mode`` at 0 by case analysis,
and the resizer does not buffer a net that carries a constant. ``scan_en``
drives the SE pin of all 2,598 scan flops and ``scan_mode`` the test disable
gates of the six SRAM wrappers. The repair stage now releases both inputs while
``buffer_ports`` and ``repair_design`` run, and holds them again before
``repair_timing``, so the enable tree is built but not timed at 1.25 ns.

SLVT share
----------

The specification allows at most 32% SLVT cells. The repair stage now swaps
every SLVT cell for its LVT twin ahead of setup repair, which may swap a cell
back where a path needs it. In run 2 no path did, and the slice ended with no
SLVT cell.

Scan inputs before stitching
----------------------------

Run 1 tied every SI pin to one TIELO cell until the chains were stitched. The
placer's routability estimate then saw a net over the whole slice::

    [WARNING GRT-0281] Net scan_tie_low has a large fanout of 2599 terminals.

The scan stage now connects SI to the flop's own output, which keeps every net
local until the chains are stitched by location after global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - worst setup slack
     - 138.1 ps
     - 134.3 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack, fast corner, ideal clocks
     - 0.5 ps
     - 0.1 ps
   * - slew violations
     - 2,615
     - 0
   * - SLVT cells
     - 35.4% (synthesis)
     - 0.0%
   * - overflowed tiles, placer estimate
     - 241
     - 210
   * - global route overflow (M2 to M6, adjustment 0.25)
     - not run
     - 0

Not checked
-----------

Hold is not repaired at this stage, since the clocks are ideal. The flow's fast
corner reads the kit's FF libraries, in which the RVT SIMPLE file is a later
release whose XOR and XNOR arcs do not match the SS file (STA-1111 warnings at
every load). The timing of ``scan_en`` itself is covered only by the shift
mode, where it is held at 1 by case analysis, so the change between shift and
capture is not timed in either mode.
