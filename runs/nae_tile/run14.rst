Top run 14: the clean run's ECO round again, with the pass-through's output clock gate delayed
============================================================================================

Top run 14 continues the clean run of top run 13 in the same clone and build
folder. Its stages up to the detailed route (``10_route.odb``) are run 13's,
found made by their content keys; the slice is slice run 12. Commit f95d510
changes the ECO round's scripts (``flow/nae_tile/eco_slow.tcl``,
``flow/nae_tile/eco_edits.tcl``), so ``make signoff NUM_CORES=14 RECORD=1``,
started at 02:59 UTC, runs the ECO round, the final stage, the GDS, the
hand-off views, both sign-off runs and the project's checks again.

What changed against top run 13
-------------------------------

Run 13's sign-off run failed only ``clocks``: 507 of 1,805 port registers
more than 62.5 ps (5% of the period) before the mean clock arrival at SS,
worst ``u_pass_through/pt_out_data[104]`` at -97.8 ps, and one at TT (NAE
tile design review, L7). They are the pass-through's output registers,
behind the clock gate ``u_pass_through/u_second_gate``, which took its
clock from an early point of the register tree.

The ECO round's SS session now reads, on the routed extraction, the mean
clock arrival of the core's registers and that of each clock gate's
registers, and writes for each gate more than 62.5 ps early a chain of the
tree's BUFx12 ahead of the gate's clock pin, as many as bring the gate's
mean nearest the core's at 24 ps a buffer. The FF session places the chain
with the other edits, and its hold repair reads the later clock.

ECO round
---------

SS session (``logs/11_eco_slow.log``)::

    ECO: mean clock arrival of 8674 core registers at SS 640.9 ps
    ECO: clock gate u_pass_through/u_second_gate/u_icg, 512 registers at 567.3 ps
         on average (73.6 ps early, earliest 536.4 ps): 3 buffers ahead of its clock pin
    ECO: 1 clock gates delayed
    ECO: clock gate u_pass_through/u_second_gate/u_icg after the edits: 512 registers
         at 630.7 ps on average (earliest 599.8 ps)

The other edits of the session are run 13's: the scan-mode driver of
``u_slice7`` upsized, nine RVT cells on the ``m_axi_rready`` path swapped
to LVT.

FF session (``logs/11_eco.log``): hold -18.6 ps before (TNS -99.4 ps, as in
run 13); one buffer each on the six shift-mode inputs under 10 ps (run
13's six), then the functional hold repair: 61 buffers in its first round
and 19 in its second, 86 hold buffers on 61 register inputs (run 13: 84 on
59; the two more are scan inputs that the later clock of the pass-through's
output registers brought under the margin), none held back for setup; hold
+12.1 ps after, new nets without parasitics. 89 cells added (the three
clock buffers among them), 10 resized or swapped, 153 nets changed; the
guides of 65,190 unchanged nets put back and the block routed again in
detail on them: 0 violations after seven passes (22,584, 4,925, 3,666,
179, 11, 9, 0), 684,942 vias.

The clock buffers are named as the nets that they drive
(``clock_delay_u_pass_through_u_second_gate_u_icg_0`` to ``_2``), so the
final stage renamed those three instances, as it does any instance named as
a net.

Stages (``build/nae_tile/logs/stage_times.txt``)::

    stage            threads  elapsed   peak memory
    11_eco_slow         14      1.1 min   1.2 GB
    11_eco_shift_SS     14      0.9 min   1.2 GB
    11_eco_shift_TT     14      0.9 min   1.2 GB
    11_eco              14     78.5 min  26.1 GB
    11_final            10      3.5 min   4.0 GB
    views_SS             1      1.9 min   2.7 GB
    views_TT             1      1.7 min   2.1 GB
    views_FF             1      1.7 min   2.1 GB

The final stage placed 1,605,211 filler cells. The top's sign-off run
began at 04:32 UTC.

Ports and interfaces
--------------------

Own sessions at SS on the final extraction, functional mode (``make
tile-port-slew tile-interfaces``, run beside the sign-off run;
``port_slew.txt`` and ``interfaces.txt`` hold this run's lists). Sign-off
does not judge ports.

- Output pins: 901, worst slew 68.3 ps (``s_axil_rresp[0]``, a constant
  output), median 44.0 ps, none over 150 ps (run 13: 68.1 ps).
- Worst in-tile delay of each interface against its budget: edge stream
  input +74.6 ps (``edge_valid``, run 13: +79.1 ps) and output +305.8 ps,
  AXI4 read input +78.4 ps and output +96.3 ps, result stream input +92.4
  ps and output +97.5 ps, pass-through input +241.3 ps and output +340.9 ps,
  AXI4-Lite +715.4 ps or more.
- ``routed.png`` (both levels) drawn from this run's final databases by
  ``make layout-images``.

Project checks run beside the sign-off run
------------------------------------------

``make check-scan check-reset-x`` on this run's hand-off netlists, started
at 04:33 beside the top's sign-off run (7.2 minutes):

- ``check-scan-slice``: two chains of 1,299 flops, the order the same as
  the view, ``SCAN PASS``.
- ``check-scan-tile``: 20 chains (16 of 1,299 and four of 2,192 flops),
  29,552 flops in the order of the view; shift and capture pass from two
  random starts, and the 384 captured bits that depend on the start are all
  on the masked-flop list (2,672 flops, from 5,120 SRAM output bits).
- ``check-reset-x``: ``RESET X PASS``.

Sign-off runs
-------------

- Slice: ``signoff run signoff/nae_slice.toml -j 6 --record`` beside the
  top's ECO round (02:59 to 03:17 UTC): ``SIGNOFF PASS nae_slice: 27
  passed``, the figures of slice runs 11 and 12.
- Top: ``signoff run signoff/nae_tile.toml -j 14 --record`` (04:32 to 06:17
  UTC, 105 minutes, 20.6 GB at its peak), at commit aadc35f, whose
  scripts are those of f95d510::

    SIGNOFF PASS nae_tile: 28 passed; not applicable: lock, frozen,
      antenna, rebuilt, faults, record
    PASS  clocks       13 of 13 items passed
          port_skew/func/SS/clk 0.035573 ns (at most 0.0625),
            u_miss_side/gen_fill[6]...feature[1]$_DFF_P_/CLK at 0.6432,
            mean 0.6076; 0 of 1805 port registers over

  (``lock`` is not applicable in a clone outside the project's own
  folder; ``signoff lock`` passes in the project.)

Figures (``report.json`` of this run, ``runs/signoff.csv``):

- Setup: functional +60.4 ps at SS, +194.1 ps at TT, +270.2 ps at FF;
  shift +1,177.9 ps at SS.
- Hold: functional +16.2 ps at SS, +24.3 ps at TT, +5.4 ps at FF; shift
  +30.3 ps at SS, +21.4 ps at TT, +5.4 ps at FF.
- Port skew at SS 35.6 ps in functional mode (run 13: 97.8 ps; limit
  62.5 ps); the pass-through's output registers at 0.601 ns on average
  against the mean of 0.608 ns, the earliest at 0.574 ns. Clock-pin slew
  46.4 ps.
- Slew at most 231.1 ps at SS (limit 320 ps), capacitance at most 4.6 fF.
- 1,191,155 um of wire, 684,942 vias, 0 router violations, ``drc`` and
  ``lvs`` pass; 63,080 placed cells, 8,434.5 um2 of cell area.
- Power 126.89 mW at the workload; IR drop 1.34% (9.35 mV).

Hold at FF fell from +9.4 ps (run 13) to +5.4 ps; the ECO round's FF
session read +12.1 ps with its new nets unextracted.

Project checks after the sign-off run
-------------------------------------

``make check-all`` began at 06:17 UTC on this sign-off run's netlists and
extraction. ``check-flat`` (one session per mode and corner) **fails** on
one endpoint:

- func SS: setup +62.0 ps, hold +0.6 ps (``edge_data[62]`` into
  ``u_edge_intake/skid_edge[62]``); func FF hold +5.4 ps.
- shift SS: setup +1,177.9 ps, **hold -1.5 ps** (1 endpoint,
  ``edge_data[62]`` into ``u_edge_intake/skid_edge[62]``, then
  ``rst_n`` at +5.7 ps); shift FF hold +4.7 ps.

Sign-off's own hold at SS is +16.2 ps (functional) and +30.3 ps (shift) on
the top alone. In flat timing the input delays refer to the mean arrival of
all registers, the slices' included, and the edge input's hold path, which
top run 11 read at +8.8 ps in shift at SS, is now the worst; the cause is
not yet read in full. ``check-ir`` had begun (the slice's and the top's
power read back, the slice's drop 0.589% and 0.669% of 0.75%) and
``check-targets`` had not, when the session's landing time came; neither is
recorded as passed.
