Top run 9
=========

Top run 9 restarts top run 8 at the clock tree, with the placed top of run 8
(``6_placed.odb``, unchanged inputs) and the routed slice's hand-off views of
slice run 11. It answers the misses of run 8's whole sign-off run
(``routing.rst``). Every stage ran with ``NUM_CORES=7``; the scripts are those
of commit 4b11f87 (global route 4e768de, clock tree and shift hold 8b9e7d5,
sign-off configuration 4b11f87). Stage databases were written at these times
(UTC, 25 December)::

    7_cts 20:16   8_post_cts 20:23   8_shift 20:29   8_lite 20:29   9_grt 21:36   10_route 23:00   final 23:01

Why run 8 missed
----------------

Run 8's layouts were timed again, in one session each with the slow corner
alone and the shift constraints, on its worst shift hold path
(``u_lite_slave/request_wdata[23]`` to ``u_registers/response_error``):
the lite flop's clock arrived at 555.9 ps with placement estimates
(``8_lite.odb``), 617.5 ps with global-route estimates (``9_grt.odb``) and
467.4 ps with sign-off's extracted SPEF (``final.odb``), against 657 to 669
ps at the core register, so repair saw +17 and +72 ps where sign-off found
-71.3 ps. The difference lies on the clock mux's test input, about 300 um of
wire without repeaters (754 ps of slew there at global route). The same
timing on the result output ``res_data[248]`` gave +70.5 ps with global-route
estimates against -68.4 ps extracted: its two wire buffers and an INVx1 drove
30% more capacitance than estimated. Long input nets read up to twice the
estimated slew.

What changed against run 8
--------------------------

- Global route (4e768de): the 64 buffers behind tie cells went and
  ``repair_tie_fanout`` gave each constant load its own tie cell (9 TIEHI
  and 529 TIELO; largest tie fanout 1). This removes the 1.18 ns net of run
  8. Slew and capacitance were repaired with margins of 40% and 20% and
  wires cut at 150 um, since run 8's long nets read up to twice the
  estimate's slew after detailed routing (a 164 um input net: 292 ps at
  global route, 581 ps extracted). Setup was repaired with 30 ps to spare,
  hold with 25 ps.
- Shift hold (8b9e7d5): repaired with 20 ps to spare, against 10.
- Clock tree (8b9e7d5): the clock mux was placed beside the divider before
  the tree. The tree builder moved it back beside the lite flops, as a probe
  of the stage showed afterwards (the mux's location printed after each
  step: beside the divider after the move, at 144.8, 170.6 um after
  ``clock_tree_synthesis``). So this run has run 8's clock structure, with
  the clock mux's test input on one wire of about 300 um from the divider's
  clock net. A chain of repeaters on that input (commit 138a5ac) was run
  on a copy of the top from the clock tree through global route and
  reverted (9b2349a): the straight line crossed slice 5, legalization
  pulled one repeater far off (360 ps of slew at its input), and the
  lite flops' shift clock came out late (shift hold estimated at -110 ps on
  AXI4-Lite inputs, -93 ps on the lite reset synchronizers' removal).
- Sign-off configuration (4b11f87): the lite clock divider and the core
  reset synchronizer's output stage are listed as registers clocked apart
  (``[[timing.offset]]``), since the clock-tree stage clocks both ahead of
  the mean on purpose.

Stages
------

- Clock tree: slice pins 34.1 ps early after eight repeaters (the loop's
  limit of four steps), the lite flops 74.5 ps after the core's mean at the
  placement estimate (the loop adds repeaters only when they are early).
- After the tree: setup +16.5 ps, hold +8.3 ps (both corners in one session).
- Shift hold: 6,378 endpoints under 20 ps, 6,473 hold buffers, +18.2 ps after.
- Global route: no overflow, 20.94% of M2 to M7 in use (M2 33.76%).
  Before repair setup -4.1 ps; repair_design found 1,257 slew violations
  and 565 long wires (2,156 buffers in 1,125 nets, 677 cells resized);
  after setup and hold repair (2,874 endpoints under 25 ps, some left
  within the margin) setup +32.5 ps and hold +16.6 ps. Design area 160,844
  um2, 74% of the core with the slices.
- Detailed route: 1 h 20 min on seven threads, 18.9 GB at its peak; 20,813,
  3,842, 3,084, 158 and 0 violations in five passes; 1,183,885 um of wire
  and 637,765 vias.
- Final: 1,607,672 filler cells, 572 instances named as their own net
  renamed. The flow's own report (both corners in one session, not the
  sign-off figure): setup -5.6 ps, six pins over the slew limit.

Whole sign-off run
------------------

``signoff run signoff/nae_tile.toml -j 9 --record`` (23:13 to 00:14)::

    SIGNOFF FAIL nae_tile (not signed off): 27 passed; failed: slack, record; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults

``slack`` and ``record`` failed on pending rows that nothing failed under
any more (run 8's result setup and record rows), besides the misses below;
``signoff/pending`` now lists only this run's misses.

- Setup passes in every mode and corner: +12.5 ps at SS on
  ``u_miss_side/u_miss_status/shadow_source[0][143]`` into the park buffer;
  result outputs +27.5 ps (``res_data[191]``), against -66.4 ps in run 8.
- Hold, functional: +14.7 ps at SS, +1.8 ps at TT, -3.8 ps at FF on two
  endpoints (a fill-buffer flop into a broadcast column's scan input, and
  ``pt_out_data[107]`` to ``pt_out_valid``).
- Hold, shift: -14.5 ps at SS (7 endpoints), -1.6 ps at TT (2), -3.8 ps at
  FF (3), against -71.3 ps on 50 endpoints in run 8. The misses at SS and
  TT are lite-to-core chain links (``u_lite_slave/request_wdata[29]`` to
  ``u_registers/response_data[23]``); at FF they are the two paths above.
- Slew: 6 pins over 320 ps at SS and 1 at TT and FF, against 246: the clock
  mux's test input (539 ps at SS) and five of the seven buffers that drive
  the constant outputs ``m_axi_araddr[6:0]`` from beside the read master (up
  to 398 ps); repair_design does not see a net whose value is constant.
- ``clocks`` passes: port skew 57.9 ps at most (62.5 ps allowed) with the
  two registers listed as clocked apart; clock-pin slew 47.0 ps at TT.
- ``drc`` (258 rules), ``lvs``, ``routing`` (0 opens, 0 shorts of 62,183
  nets), ``equiv``, ``gatesim``, ``crossings``, ``parasitics``, ``corners``,
  ``structure`` and ``levels`` pass.
- Figures (``runs/signoff.csv``): 126.66 mW at the workload, IR drop 1.33%
  (9.31 mV, VSS at ``u_slice3``), 59,897 placed cells at the top without
  fillers, 30,111 logic cells, wire 1,183,885 um.

The worst paths are in ``signoff_paths.txt``.

Project checks on the final layout
----------------------------------

- ``make check-flat`` (both netlists and each instance's SPEF from this
  sign-off run): func SS setup +11.8 ps, hold +14.7 ps; func FF hold -3.8 ps
  (2 endpoints); shift SS setup +1,207 ps, hold -14.5 ps (7); shift FF hold
  -3.8 ps (3). The paths are those of the sign-off run: the 127 paths into
  slice 1 that missed by up to 13.3 ps in run 8 now pass. The check fails,
  as it should.
- ``make check-scan-tile``: all 20 chains (16 of 1,299 flops and four of
  2,192) shift and capture; 384 captured bits depend on the random start,
  all of them tag victim registers, which are allowed. It passes.
- ``make check-targets``: starting utilization 52.01%, SLVT share 0.45% in
  the slice and 17.83% in the top (10,680 of 59,897 cells), and each slice's
  mean flop arrival within 42 ps of the top's at SS and 24 ps at FF (limit
  62.5 ps). It passes.
- ``make check-ir`` (1.25 times the workload's power, from this sign-off
  run): every slice instance passes; the worst is ``u_slice3`` on VSS,
  1.747% in the top at its pins plus 0.669% in the slice, 2.416% against 3%
  (``ir_instances.txt``). The top's own cells drop at most 1.400% (VSS).
  ``make check-ir-fault`` (one bump a rail) fails as it should, on 34 items
  (up to 136.8% on the top's VSS).

Sign-off with this run's pending rows
-------------------------------------

With ``signoff/pending`` listing only this run's misses,
``signoff run signoff/nae_tile.toml --only slack,electrical,record -j 6 --out
build/signoff_open`` (new extraction and timing of the same layout) gives
``slack`` and ``electrical`` open and ``record`` passing. The whole run was
not repeated; its other checks passed above, so the whole verdict would read
``SIGNOFF OPEN``, which is not signed off.
