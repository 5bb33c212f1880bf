Top run 15: the clean run's ECO round with input hold read against the flat mean, and the release runs
=========================================================================================================

Top run 15 continues the clean run of top runs 13 and 14 in the same clone
and build folder. Its stages up to the detailed route (``10_route.odb``)
are run 13's, found made by their content keys; the slice is slice run 12.
Commit fbfa04d changes the ECO round's scripts, so ``make signoff
NUM_CORES=14 RELEASE=1``, started at 06:54 UTC, runs the ECO round, the
final stage, the GDS, the hand-off views, both sign-off runs as release
runs (``signoff run --release``) and the project's checks again.

What changed against top run 14
-------------------------------

Top run 14 passed sign-off, but the project's flat timing check failed on
one endpoint: hold -1.5 ps in shift mode at SS from the input
``edge_data[62]`` into ``u_edge_intake/skid_edge[62]`` (NAE tile design
review, L8). The SDC counts the input delays from the mean clock arrival at
the registers of the level timed. At the top, with the slices as timing
models, that is the mean of the top's 8,775 registers (608.0 ps in shift
mode at SS); read flat, the mean takes in the slices' 20,784 registers,
which the tree clocks earlier, and was 577.7 ps. An input path's hold is
therefore about 30 ps shorter read flat than at the top.

The ECO round now reads each input path's hold against the flat mean as
well, where that is earlier (``flow/nae_tile/flat_reference.tcl``):

- ``flow/nae_tile/slice_clock.tcl`` (sta, one session a corner) writes the
  slice's own mean clock arrival from its clock pin, from the slice's
  hand-off netlist, extraction and constraints: 205.06 ps at SS, 154.45 ps
  at TT, 125.63 ps at FF over its 2,598 registers.
- The shift sessions (SS, TT) and the FF session add it to the arrival at
  each slice instance's clock pin, estimate the flat mean, and count a path
  from an input port with its slack plus the difference.
- Read on top run 14's final layout with sign-off's extraction, the
  estimate gave an offset of -34.1 ps at SS against the -30.3 ps that flat
  timing measured (the slice's clock port is driven ideally in that
  session, so the estimate errs on the safe side), and -13.8 ps at FF.

``make signoff RELEASE=1`` passes ``--release`` to both sign-off runs, so
that this run's sign-off runs are also the release runs.

ECO round
---------

Shift sessions (``logs/11_eco_shift_SS.log``, ``_TT.log``), before the
edits::

    ECO: clock scan_clk at SS: top mean 600.9 ps over 8775 registers,
         flat mean 572.6 ps over 29559, offset -28.3 ps
    ECO: 7 endpoints under 10 ps of hold, 6 of them by an input path read
         against the flat mean
    ECO: clock scan_clk at TT: top mean 452.2 ps over 8775 registers,
         flat mean 436.6 ps over 29559, offset -15.5 ps
    ECO: 7 endpoints under 10 ps of hold, 1 of them by an input path read
         against the flat mean

The six inputs at SS are ``edge_data[3]``, ``[12]``, ``[13]``, ``[59]``
and ``[62]`` into the edge intake's skid register and ``rst_n`` into the
core reset synchronizer's first stage.

SS session (``logs/11_eco_slow.log``): run 14's edits again, the
scan-mode driver of ``u_slice7`` upsized, nine RVT cells on the
``m_axi_rready`` path swapped to LVT, and three BUFx12 ahead of the clock
gate ``u_pass_through/u_second_gate`` (its registers from 567.3 ps to
630.7 ps on average, against the core's mean of 640.9 ps).

FF session (``logs/11_eco.log``): hold -18.6 ps before (TNS -99.4 ps, as in
runs 13 and 14); one buffer each on 12 shift-mode inputs (run 14: six),
then the functional hold repair, whose flat offset at FF was -11.0 ps (one
input path under the margin by it): 62 buffers in its first round and 19
in its second, 93 hold buffers on 67 register inputs (run 14: 86 on 61),
none held back for setup; hold +12.1 ps after, new nets without parasitics.
96 cells added, 10 resized or swapped, 166 nets changed; the guides of
65,184 unchanged nets put back and the block routed again in detail on
them: 0 violations after six passes (22,667, 5,033, 3,310, 147, 17, 0),
684,357 vias.

Stages (``build/nae_tile/logs/stage_times.txt``)::

    stage            threads  elapsed   peak memory
    11_named            14      0.1 min   0.3 GB
    11_extract          14      1.1 min   1.0 GB
    11_slice_clock      14      1.4 min in all, three sessions in sta (not timed apart)
    11_eco_slow         14      0.9 min   1.2 GB
    11_eco_shift_SS     14      0.8 min   1.2 GB
    11_eco_shift_TT     14      0.7 min   1.2 GB
    11_eco              14     83.5 min  25.8 GB
    11_final            10      3.5 min   4.0 GB
    views_SS             1      1.8 min   2.7 GB
    views_TT             1      1.4 min   2.1 GB
    views_FF             1      1.5 min   2.1 GB

The top's sign-off run began at 08:32 UTC.

Ports, interfaces and size
--------------------------

Own sessions on the final layout, run beside the sign-off run (``make
tile-port-slew tile-interfaces layout-images tile-size``; ``port_slew.txt``,
``interfaces.txt`` and ``routed.png`` hold this run's results). Sign-off
does not judge ports.

- Output pins: 901, worst slew 68.2 ps (``s_axil_rresp[0]``, a constant
  output), median 44.0 ps, none over 150 ps.
- Worst in-tile delay of each interface against its budget at SS: edge
  stream input +78.1 ps (``edge_valid``, run 14: +74.6 ps) and output
  +313.4 ps, AXI4 read input +73.4 ps and output +91.3 ps, result stream
  input +92.1 ps and output +100.9 ps, pass-through input +242.5 ps and
  output +340.5 ps, AXI4-Lite +766.6 ps or more.
- As placed, fill left out: the top's 63,087 cells (15,115 hold buffers
  among them) and 15,098 taps and end caps, eight slices of 27,181
  instances, 48 SRAMs; 295,633 instances in the tile.

Release sign-off runs
---------------------

- Slice: ``signoff run signoff/nae_slice.toml -j 6 --release`` beside the
  top's ECO round (06:54 to 07:12 UTC, 17 minutes): ``SIGNOFF PASS
  nae_slice: 28 passed``, the figures of slice runs 11 and 12, the record
  check passing against ``runs/signoff.csv``.
- Top: ``signoff run signoff/nae_tile.toml -j 14 --release`` (08:32 to
  10:07 UTC, 95 minutes, 19.0 GB at its peak), at commit fbfa04d::

    SIGNOFF PASS nae_tile: 29 passed; not applicable: lock, frozen,
      antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed
          nae_slice build/signoff/nae_slice/report.json says PASS
    PASS  record       19 of 19 items passed
          setup_slack_ns 0.063113, recorded as 0.060412 (within 0.025)
          hold_slack_ns 0.005872, recorded as 0.005386 (within 0.025)

  A release run cannot record (``--release`` with ``--record`` is refused),
  so ``runs/signoff.csv`` keeps top run 14's figures, which this run
  matched within 2%. ``lock`` is not applicable in a clone outside the
  project's own folder; ``signoff lock`` passes in the project.

Figures (``report.json`` of the release run):

- Setup: functional +63.1 ps at SS (``lite_phase`` into the clock
  divider), +196.4 ps at TT, +272.4 ps at FF; shift +1,177.8 ps at SS.
- Hold: functional +17.1 ps at SS, +24.8 ps at TT, +5.9 ps at FF; shift
  +30.9 ps at SS, +24.9 ps at TT, +5.9 ps at FF. The least at FF in both
  modes is the scan link from the park buffer into
  ``u_pass_through/pt_out_data[238]`` (SI), as in run 14 (+5.4 ps). The FF
  session of the ECO round read +12.1 ps after its edits. The cause of the
  6 ps between the two was not measured; the likeliest is that the session
  times the three new clock buffers ahead of the pass-through's gate and
  the hold buffers without wire parasitics.
- Port skew at SS 35.8 ps in functional mode (limit 62.5 ps), 2.7 ps for
  ``lite_clk``, 62.2 ps for ``scan_clk`` (limit 500 ps). Clock-pin slew
  46.3 ps at TT.
- Slew at most 231.3 ps at SS (limit 320 ps), capacitance at most 4.6 fF.
- 1,191,110 um of wire, 684,357 vias, 0 router violations, ``drc`` and
  ``lvs`` pass; 63,087 placed cells, 8,435.0 um2 of cell area.
- Power 126.89 mW at the workload; IR drop 1.34% on VSS (9.35 mV at
  ``u_slice3``) and 1.16% on VDD (8.09 mV at ``u_slice2``).
- Mutants 96.7% (all) and 95.0% (control) with the tile bench.

Project checks after the sign-off runs
--------------------------------------

``make -k check-all check-scan check-reset-x`` on the release runs'
netlists and extractions (10:07 to 10:45 UTC, 37.2 minutes): all pass, and
the target ``make signoff`` ends with status 0.

- ``check-flat`` (one session per mode and corner, both netlists and each
  slice instance's extraction):

  - func SS: setup +64.0 ps (``m_axi_arvalid``), hold +7.4 ps
    (``edge_data[42]`` into the edge intake's skid register; run 14:
    +0.6 ps at ``edge_data[62]``); func FF: hold +5.9 ps.
  - shift SS: setup +1,177.8 ps, hold +7.6 ps (``edge_data[42]``; run 14:
    -1.5 ps at ``edge_data[62]``); shift FF: hold +5.9 ps.
  - Mean clock arrival at SS in functional mode: the top's 8,677 registers
    604.7 ps, all 29,461 registers 578.0 ps (26.7 ps apart; run 14:
    30.1 ps in shift mode).

- ``check-ir`` at 1.25 times the workload's power: every instance and rail
  passes; worst ``u_slice3`` VSS 2.425% of 3% (top 1.756% of 2.25%, slice
  0.669% of 0.75%); the top's own cells 0.981% (VDD) and 1.397% (VSS).
  ``make check-ir-record IR_RUN="top run 15, slice run 12"`` wrote
  ``ir_instances.txt`` and ``ir_drop_map.png`` again with the run named.
- ``check-targets``: starting utilization of the slice 52.01%, SLVT share
  0.45% (slice) and 16.66% (top); each slice's mean flop arrival within
  53.4 ps of the top's at SS (``u_slice3``) and 28.5 ps at FF (limit
  62.5 ps; top run 11: 26.5 ps and 12.7 ps). The mean over all 29,461
  registers is 0.578 ns (top run 11: 0.568 ns), the top's own 0.605 ns.
  The wider offset comes with the clean run's tree (top run 13) and the
  delayed pass-through gate (L7, about 6 ps); the two shares were not
  separated.
- ``check-scan``: the slice's two chains and the tile's 20 (29,552 flops)
  in the order of the chain views; shift and capture pass from two random
  starts, and the 384 captured bits that depend on the start are all on the
  masked-flop list (2,672 flops). ``check-reset-x``: ``RESET X PASS``.

Hand-off
--------

``make handoff`` in the clone at commit 956c14a, without local changes,
wrote ``runs/handoff_manifest.txt`` (27 files; the first try at bc7c244
stopped on the scan views, ``runs/new_user.rst``).
