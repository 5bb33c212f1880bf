Slice outline and tag column
============================

Runs 3 and 4 of ``runs.csv`` moved the two tag macros into one column,
changed the outline to 130.848 x 145.26 um, which keeps the tile near 3:2, and
reordered the scan chains.

Outline
-------

The synthesized cells take 2,765 um2 and the macros 7,022 um2, so the core
must be 18,820 um2 at the specification's 52% starting utilization. The tile
is four slices and three 12 um channels wide with a 5 um ring, and two slices,
an 80 um spine and the ring high, so its ratio is (4w + 46) / (2h + 90). At 3:2
this gives a slice of about 130 by 144 um. The exact figures then follow from
the grids:

* The core stops 0.54 um (two rows) short of the north and south edges, so the
  height is 0.54 + 2.16n um. Rows are 0.27 um high and the macros' top edges
  must sit on the 0.048 um M4 pitch, and 2.16 um is the least common multiple.
* The width plus the 12 um channel must be a whole number of top-level M7 strap
  pitches, each a whole number of 0.064 um M7 tracks.

With n = 67 and a strap pitch of 11.904 um (186 tracks) the slice is 130.848 x
145.26 um, the pitch 142.848 um is 12 strap pitches, the core is 130.518 x
144.18 um (18,818 um2) and the starting utilization is 52.0%. The tile comes
out at about 569 x 381 um (1.50). ``flow/plan.tcl`` holds these figures for the
top.

Tag column
----------

Runs 1 and 2 had all three macro pairs side by side, the tag pair facing each
other across a channel. That row needs 136.3 um of width, which makes the tile
1.61 wide for every 1 high. In run 3 the tag macros stand one above the other
against the west edge, both MY so that their pins face a 12 um channel, and the
data pairs stand against the east edge. The 10.9 um between the tag channel and
bank 0 holds the tag compare, next to the tag pins (``placed.png``).

Side inset
----------

With the core reaching the side edges, ``pdngen`` made each end of the M1 and
M2 rails a supply pin, 174 of each net per layer, which the floorplan check
reported::

    FAIL supply pin VDD on M1

The core now stops three sites (0.162 um) short of both side edges, and the
supply pins are the M6 straps alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 4
   * - worst setup slack
     - 134.3 ps
     - 140.0 ps
     - 180.0 ps
   * - worst register to register slack (tag compare to way multiplexer)
     - not measured
     - 319.2 ps
     - 319.2 ps
   * - worst hold slack, fast corner, ideal clocks
     - 0.1 ps
     - -7.6 ps
     - -7.6 ps
   * - instances after repair, taps and macros included
     - 24,351
     - 24,270
     - 24,270
   * - global route overflow
     - 0
     - 0
     - not run

In run 3 the worst setup path ran from the last flop of chain 0 to
``scan_out[0]``. The chains were ordered in bands from the pin edge upward, so
each ended at the north edge and its last flop drove a long wire (22.3 fF,
286 ps slew). In run 4 each chain climbs one half of its area and comes down
the other, so both ends lie at the pin edge. The placement is otherwise the
same, and the worst setup slack rose from 140.0 to 180.0 ps. The worst path is
still a chain end (``gen_lane[8].u_lane/row1[8]`` to ``scan_out[1]``, 18.4 fF),
which is timed in the functional mode against the 750 ps outside budget.

The hold misses are SRAM write data pins, which need 50 ps of hold, fed by one
gate from the pending tag register. They are left for hold repair after the
clock tree, and the soft blockages keep the pin channels free for the buffers.

Not checked
-----------

Routing, the clock tree, hold repair and static IR drop are not run yet. The
12 um tag channel faces the back of bank 0 rather than a second macro.
