Top run 11
==========

Top run 11 is top run 10's patched database (``10_eco.odb``) patched again
by a second ECO round (``make tile-eco2``, ``11_eco.odb``), and then
filled, streamed and signed off again. It answers the misses of run 10's
whole sign-off run (``run10.rst``): hold -0.7 ps at FF on one scan input,
seven serializer pins over the 320 ps slew limit at SS, and setup down to
+3.5 ps at SS. The stages up to ``10_eco.odb`` are those of run 10,
unchanged (``make`` finds them up to date).

The round's four sessions were run by hand, with the committed scripts of
commit 8957ac7 and the environment of its make rule (renaming and
extraction on 4 and 8 threads, the slow-corner session on 8, the fast-corner
session and its route on 14), and the stage's input key was then written
from the same inputs, so that ``make`` finds ``11_eco.odb`` up to date. The
final, GDS and hand-off stages ran through ``make`` with ``NUM_CORES=10``.

Why the round does what it does
-------------------------------

Run 10's layout was timed again in sessions with one corner alone on its
own extraction (which gives sign-off's figures: 438.0 ps at
``u_serializer/_7540_/A`` and -0.75 ps at FF, as in the sign-off run):

- The slew misses are single-load nets of 97 to 144 um behind AO22x2 and
  AO221x2 cells in ``u_serializer``, the largest drive of their function.
  A stronger driver does not mend such a wire: a BUFx6f driving 102 um in
  the same block read 241 ps at its load. Splitting the wire in two does:
  each half sees a quarter of its RC. Nets with loads spread in two
  directions (the broadcast inverters that feed a top and a bottom slice)
  take the next drive strength instead.
- Setup: the nine endpoints under 25 ps at SS are the park buffer's
  ``entry[3]`` registers, all behind one string of RVT repeaters from
  ``u_miss_status``. An RVT cell's LVT twin has the same footprint and pins,
  so swapping it changes no wire.
- Hold: at FF, 147 scan inputs and 12 data inputs were under 15 ps, the
  worst -0.75 ps. Only 29 register inputs had less than 100 ps of setup at
  SS, so a buffer of about 30 ps at SS before a hold-critical input costs
  no setup that is needed. ``repair_timing -hold`` was not used, since a
  session with the fast corner alone cannot see setup at SS, and a session
  with both corners misreads hold here (``run10.rst``).
- Route: the full reroute of run 10 came from a new global route and moved
  wires that no edit had touched, and an incremental detailed route (other
  wires kept) stopped with DRT-1231 in run 10's trial. So this round saves
  each net's global-route guides, routes globally for the changed nets'
  guides, puts the saved guides back on every unchanged net, and routes in
  detail on them with every signal wire taken off. The global router's own
  incremental mode was not tried in this round.

The second ECO round
--------------------

``make tile-eco2`` runs four sessions on ``10_eco.odb``:

1. ``flow/scripts/rename_instances.tcl``: 24 instances named as a net (the
   first round's scan-link buffers) take the suffix ``_cell``
   (``11_named.odb``).
2. ``flow/scripts/extract.tcl``: the layout's parasitics with the kit's cut
   resistances (62,232 nets).
3. ``flow/nae_tile/eco2_slow.tcl``, the slow corner alone and the
   functional constraints: 38 pins over 270 ps, of which 9 are output ports
   (left, see below); 14 nets get a BUFx4f_ASAP7_75t_L at the midpoint
   between driver and loads; 7 drivers take the next drive strength (five
   broadcast INVx1 to INVx2, the scan-mode driver BUFx16f to BUFx24, and one
   BUFx6f to BUFx8 whose midpoint lay over slice 7; the log of this run gives
   that net's reason as its load spread, which is wrong: the message was
   corrected after the run, and the corrected session, run again on
   ``11_named.odb``, wrote the same edits); the 8 RVT cells on the
   ``entry[3]`` path take their LVT twins. With the edits applied in this
   session (new nets without parasitics), setup at SS read +27.8 ps, and
   only the output ports and ``u_slice7/scan_mode`` (280 ps) stayed over
   the 270 ps target.
4. ``flow/nae_tile/eco2.tcl``, the fast corner alone and the functional
   constraints: the edits of session 3; 94 BUFx2_ASAP7_75t_R hold buffers on
   90 register inputs in two rounds (12 ps margin; none held back for
   setup), hold -0.7 ps before and +12.0 ps after (new nets without
   parasitics); 108 cells added, 15 resized or swapped, 224 nets changed;
   legalization with the other cells locked moved 2.4 um at most; 569,171
   guides of 62,232 nets saved, and after the global route (0 overflow,
   21.11% of M2 to M7 in use) those of the 62,116 unchanged nets put back;
   every signal wire taken off and the block routed in detail.

Stages
------

Databases were written at these times (UTC, 26 December)::

    11_named 06:59   11_eco 08:00   final 08:01   final.gds 08:03

- Detailed route: 52 min 56 s on 14 threads, 25.4 GB at its peak; 20,714,
  3,804, 2,639, 84, 5, 4, 4 and 0 violations in eight passes; 1,185,075 um
  of wire and 640,957 vias (run 10: 1,185,184 um and 640,127).
- ``make tile-eco-report`` (one mode and corner a session, the round's own
  extraction, not sign-off): functional setup +29.0 ps at SS (+3.5 in run
  10), hold +20.6 ps at SS and +10.2 ps at FF (a scan input of
  ``u_miss_status``); shift hold +19.5 ps at SS, +11.0 ps at TT and +8.0 ps
  at FF (the removal check of ``u_core_reset_sync/u_first``); no pin over
  the slew or capacitance limits in any of the five sessions.
- Final: no instance named as a net; 1,607,249 filler cells.

Whole sign-off run
------------------

``signoff run signoff/nae_tile.toml -j 9 --record`` (08:34 to 09:41), with
run 10's rows for hold at FF and slew taken out of ``signoff/pending``::

    SIGNOFF PASS nae_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first start of this run (08:13, with run 10's rows still in
``signoff/pending``) was stopped after 20 minutes, once ``slack`` and
``electrical`` had failed only on those rows ("nothing fails under the
pending row ... remove the row"); its other checks had passed.

- Setup: functional +29.0 ps at SS at the output ``res_data[191]``, +41.7 ps
  between registers (``res_ready`` to a serializer clock gate's enable);
  +208.9 ps at TT and +276.2 ps at FF; shift +4,964.5 ps at SS between
  registers and +1,222.5 ps at the outputs.
- Hold: functional +20.6 ps at SS, +17.2 ps at TT, +10.2 ps at FF
  (``u_serializer/res_dest[18]`` into ``u_miss_status/hit_way[8]``'s scan
  input); shift +22.0, +17.2 and +10.2 ps; removal in shift mode at
  ``u_core_reset_sync/u_first`` +19.5 ps at SS, +11.0 ps at TT and +8.0 ps
  at FF, the least slack of the run.
- Slew: no pin over 320 ps at any corner; the worst is 266.7 ps at SS
  (``u_serializer/_6286_/D``, 261 ps in run 10's layout, under the round's
  270 ps target).
  Capacitance at most 7.1 fF of 23.04.
- ``clocks``: port skew 38.5 ps at SS (62.5 ps allowed), lite clock 1.9 ps;
  clock-pin slew 39.3 ps at TT (60 ps allowed); scan clock port skew 66.3 ps
  at SS (500 ps allowed).
- ``drc``, ``lvs``, ``routing`` (0 opens, 0 shorts, 0 rule violations),
  ``equiv``, ``gatesim``, ``crossings``, ``parasitics`` (every loaded net
  annotated at each corner), ``corners``, ``structure``, ``grid``,
  ``placement``, ``levels`` (the slice's run of record passes) and ``goals``
  pass.
- Figures (``runs/signoff.csv``, ``report.json``): 126.61 mW at the
  workload, IR drop 1.33% (9.30 mV, VSS at ``u_slice3``; VDD 1.16%), 60,054
  placed cells at the top without fillers, 30,111 logic cells, wire
  1,185,075 um and 640,957 vias. The worst paths are in
  ``signoff_paths.txt``.

Project checks on the final layout
----------------------------------

- ``make check-flat`` (both netlists and each instance's SPEF from this
  sign-off run): func SS setup +18.5 ps (the output ``res_data[191]``), hold
  +12.0 ps; func FF hold +8.2 ps (inside ``u_slice6``, a lane's
  ``low_product`` to ``product``); shift SS setup +1,222.5 ps, hold +8.8 ps;
  shift FF hold +6.9 ps (the removal check at ``u_core_reset_sync/u_first``).
  It passes, and the ``flat_timing`` row of ``signoff/pending`` is taken out.
- ``make check-scan-tile``: all 20 chains (16 of 1,299 flops and four of
  2,192) shift and capture on the final netlist, through both rounds' new
  buffers; 384 captured bits depend on the random start, all of them tag
  victim registers, which are allowed. It passes.
- ``make check-targets``: SLVT share 0.45% in the slice and 17.78% in the
  top (10,680 of 60,054 cells); each slice's mean flop arrival within 26.5 ps
  of the top's at SS and 12.7 ps at FF (limit 62.5 ps); lite flops at 0.630
  ns against the core registers' mean of 0.568 ns at SS. It passes.
- ``make check-ir`` (1.25 times the workload's power, from this sign-off
  run): every slice instance passes; the worst is again ``u_slice3`` on VSS,
  1.747% in the top at its pins plus 0.669% in the slice, 2.416% against 3%
  (``ir_instances.txt``). The top's own cells drop at most 1.390% (VSS).
  ``make check-ir-fault`` (one bump a rail) fails as it should, on 34 items
  (up to 137.8% at ``u_slice3`` on VSS).
- ``make layout-images``: ``routed.png`` from this run's final database.

The commit of record for these figures is 8957ac7 (the second ECO round's
scripts), with b5b2677 (the stages' thread counts, no stage changed) and the
records that follow; ``runs/signoff.csv`` holds the top's rows from
``--record``.

Left as it is
-------------

The constant outputs ``m_axi_araddr[6:0]``, ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` read up to 411 ps of slew at the port at SS (a tie cell
through a BUFx6f in the spine, over about 160 um of wire, into the 10 fF
that the SDC puts on every output). The ports are not cell pins, sign-off
does not judge them, and the values never change; the round leaves them.
