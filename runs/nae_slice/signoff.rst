Whole sign-off of the slice
===========================

``signoff run signoff/nae_slice.toml -j 4 --record`` on the layout of slice
run 11 (run 10's routing with the dead ``scan_out`` drivers removed in the
final stage) ends in ``SIGNOFF PASS``. The figures went to ``runs/signoff.csv``,
which the tool writes under ``--record``.

A first whole run on run 10 failed one check::

    FAIL  structure    5 of 6 items passed, 39 s
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Stitching had moved each ``scan_out`` port onto its chain and left the tie
cell and the two buffers that had held the ports low. ``write_verilog`` named
the buffers' load-free nets after the ports, so the written netlist drove each
port twice. The final stage now removes such load-free buffer and tie chains
with their wires before fill. Setup and hold did not move (+62.7 ps and
+8.2 ps).

Lines of the run
----------------

::

    PASS  equiv        6 of 6 items passed, 98 s
    PASS  slack        36 of 36 items passed, 489 s
    PASS  clocks       10 of 10 items passed, 905 s
    PASS  coverage     3 of 3 items passed, 968 s
    PASS  power        3 of 3 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  gatesim      22 of 22 items passed, 1424 s
    PASS  drc          3 of 3 items passed, 1629 s
    PASS  mutants      2 of 2 items passed, 1745 s
    SIGNOFF PASS nae_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    figures: synth_cells=21361 cell_area_um2=3218.5 power_mw=13.491 setup_slack_ns=0.062834 hold_slack_ns=0.008188

What the run leaves out
-----------------------

The tool states these limits of its own checks in its notes:

- DRC judges 11,851 markers in 14 rules that stock ASAP7 blocks also break
  as not judged, and LVS traces metal and vias to the cells' pins, because the
  kit has no LVS deck. The SRAMs are black boxes taken as their LEF pins.
- Equivalence compares with ``scan_en`` = 0 and leaves ``scan_out`` out. The
  chains are checked by the project's scan shift simulation.
- Paths through the SRAMs rest on the kit's typical-only views and are
  estimates. One set of RC rules serves both corners.
- Power comes from a simulation without cell delays, so glitch power is left
  out. IR drop is static, fed at the 27 M6 pin shapes of each rail.
- Surviving mutants: the ``hit_way`` outputs, the reset of ``s2_valid``, the
  victim write with no way match, and SRAM enables that act only in test mode.

Rebuilt from the checkout
-------------------------

The slice was built again from RTL to hand-off views on a new machine (build
folder empty), from the commit that added the routing demand map (6cff8c1),
with ``make slice-gds slice-handoff slice-views NUM_CORES=6``: 33 minutes in
all, detailed routing included. Global route (+37.6 ps setup, +9.2 ps hold)
and the final stage (+62.7 ps, +8.2 ps) gave run 11's figures again, and
``signoff run signoff/nae_slice.toml -j 4`` (without ``--record``) ended::

    PASS  drc          3 of 3 items passed, 971 s
    PASS  gatesim      22 of 22 items passed, 966 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures in ``report.json`` equal the rows of ``runs/signoff.csv``
(setup 0.062834 ns, hold 0.008188 ns, 13.4911 mW, 21,361 synthesized cells,
151,347 um of wire).

The clean run (slice run 12)
----------------------------

``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit d8c585e,
with an empty build folder and an empty ``HOME`` on a new machine, built the
slice again from RTL to hand-off views and ran its whole sign-off run with
``--record`` beside the top's build. Stage times and peak memory
(``build/nae_slice/logs/stage_times.txt``, six threads a stage, the views one
thread a corner)::

    stage        elapsed   peak memory
    1_synth       1.2 min   0.4 GB
    2_floorplan   0.3 min   0.7 GB
    3_pdn         0.8 min   1.1 GB
    4_scan        0.3 min   0.7 GB
    5_place       2.6 min   1.1 GB
    6_placed      0.8 min   0.9 GB
    7_cts         0.6 min   1.0 GB
    8_post_cts    1.1 min   1.0 GB
    9_grt         1.5 min   1.4 GB
    10_route     22.7 min  10.5 GB
    11_final      1.2 min   1.6 GB
    views         1.9 min   1.0 GB  (SS, TT, FF)

    make slice-gds slice-handoff slice-views   35.3 min, peak 10.5 GB
    signoff run signoff/nae_slice.toml -j 6 --record   14.7 min, peak 6.8 GB

The sign-off run ended::

    PASS  ir           2 of 2 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 874 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nae_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` reads not applicable in a clone outside the project's home, which
has no specification folder beside it; ``signoff lock`` in the project's home
passes. The recorded figures equal run 11's bit for bit (setup 0.062834 ns,
hold 0.008188 ns, 13.4911 mW, 21,361 cells, 151,347 um of wire), so
``runs/signoff.csv`` did not change.

``signoff run signoff/nae_slice.toml --release -j 6`` on the same build then
ended in ``SIGNOFF PASS`` (28 checks, ``record`` compared and passed). At a
release the mutants and coverage count the slice's own bench alone, the tile
bench: 86.7% of all mutants (bar 85%) and 100% of the control mutants (bar
70%), lines and branches 100%. Its surviving mutants::

    survivor 7 (all): rtl/nae_slice_tags.sv:176: '~(|way_match)' stuck at 1, in the logic of u_tags.victim_write
    survivor 14 (all): rtl/nae_slice.sv:243: hit_way[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)
    survivor 15 (all): rtl/nae_slice.sv:244: bit 1 of the value after 'if (reset) begin' stuck at 0, in the logic of hit_way (Yosys's $mux, pin Y, bit 1 of 2)
    survivor 16 (all): rtl/nae_slice.sv:263: reset stuck at 0 as the condition of 's2_valid <= 1'b0;', in the logic of s2_valid

The release run was made again in the clean run's last pass (top run 15,
``make signoff NUM_CORES=14 RELEASE=1`` at commit fbfa04d, 06:54 to 07:12
UTC), on the same slice build: ``SIGNOFF PASS nae_slice: 28 passed``, with
the same figures and the ``record`` check passing against
``runs/signoff.csv``. The top's release run of the same pass reads this
report in its ``levels`` check.

Slice run 13: power and IR over the all-hit window
--------------------------------------------------

Release 1.0 took the slice's power over the whole ``test=workload`` run
(2,680.875 ns), reset and tag initialization included. The specification's
peak workload is the all-hit window of that run, from 763.125 to
2,561.875 ns, which the testbench prints as ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``. Commit 65c418e gives the ``[power]`` table of
both sign-off configurations that window (``from_ns`` and ``to_ns`` name the
two figures), and the specification (IR drop) says so.

The slice was rebuilt by ``make slice-gds slice-handoff slice-views
NUM_CORES=14`` in a fresh clone at 505d464 on a new machine (17:53 to 18:43
UTC, 50 minutes; the detailed route took 37 minutes). Its final database,
abstract and the three Liberty views have the SHA-256 that release 1.0's
manifest lists, so this is slice run 12's layout bit for bit. The GDS file
differs in its header alone.

``signoff run signoff/nae_slice.toml --only power,ir --record -j 6`` then
renewed the power figure in ``runs/signoff.csv`` (commit 1b50b3d)::

    PASS  power        3 of 3 items passed, 344 s
            note: activity is counted from 763.125 to 2561.88 ns of the run's 2680.88
    PASS  ir           2 of 2 items passed, 477 s
    figures: power_mw=15.932

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - whole run (slice run 12)
     - all-hit window (slice run 13)
     - change
   * - power
     - 13.49 mW
     - 15.93 mW
     - +18.1%
   * - of it the SRAMs and their read-data nets
     - 6.57 mW
     - 6.57 mW
     - 0
   * - of it the cells
     - 6.92 mW
     - 9.36 mW
     - +35.3%
   * - IR drop, VSS
     - 0.535%
     - 0.535% (3.74 mV)
     - 0
   * - IR drop, VDD
     - 0.471%
     - 0.47% (3.29 mV)
     - 0

The cells' share rises by a third in the window. The worst drop does not
move. On both rails it sits at ``sram_clock_buffer_0`` (at 19.44 um,
122.3 to 122.6 um on M1), the buffer that drives the SRAMs' clock, and a
clock buffer draws the same current in and out of the window. The slice keeps its limit
of 0.6% at the workload's power with 11% to spare.

``signoff run signoff/nae_slice.toml -j 6 --release`` on the same build at
commit 1b50b3d (18:55 to 19:14 UTC) ended::

    PASS  power        3 of 3 items passed, 750 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +62.8 ps and hold +8.2 ps are slice run 11's and 12's. ``lock``
reads not applicable in the clone, as before.

Slice run 14: the peak workload's present data
----------------------------------------------

The slice was rebuilt by ``make slice-gds slice-handoff slice-views
NUM_CORES=6`` on a new machine (30.6 minutes of stages), with its RTL and
scripts as in slice run 13. ``test=workload`` now alternates one complement
pair, so every edge of the window inverts every feature and weight bit of
the edge before it (NAE tile design review, F4). ``signoff run
signoff/nae_slice.toml -j 6 --record`` on that build ended::

    PASS  power        3 of 3 items passed, 535 s
    PASS  ir           2 of 2 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 718 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - earlier data (run 13)
     - present data (run 14)
     - change
   * - power over the window
     - 15.93 mW
     - 16.19 mW
     - +1.6%
   * - of it switching
     - 4.31 mW
     - 4.54 mW
     - +5.4%
   * - IR drop, VSS
     - 0.535%
     - 0.535% (3.74 mV)
     - 0
   * - IR drop, VDD
     - 0.47%
     - 0.470% (3.29 mV)
     - 0

Setup +62.8 ps, hold +8.2 ps, the cell area and the wire length are those of
slice run 13, so the layout is the same. The drop stays at
``sram_clock_buffer_0``. The sign-off ran with the bench as it stood at commit c126bfe, eleven runs
without ``test=flush_division`` and the handshake sweep of
``test=reset_core``; the twelve runs of commit 104b36e pass the slice's
``bench``, ``coverage`` and ``mutants`` checks on their own (29 of 30 and 20
of 20 mutants).

``signoff run signoff/nae_slice.toml -j 6 --release`` on the same build at
commit 003ad89, with the twelve bench runs, ended::

    PASS  bench        15 of 15 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passes in the project's own folder. The mutants' survivors by the
tile bench alone are the three that release 1.0 listed (README, Status).
