Top run 21: top run 20's ECO round with the serializer's output gate in SLVT
============================================================================

Top run 21 keeps top run 20's ECO round (``11_eco.odb``, unchanged: its
inputs did not change) and adds the stage of commit fa0de09
(``flow/nae_tile/clock_vt.tcl``, ``make tile-clock-vt``) between the ECO
round and the final stage. ``make tile-gds NUM_CORES=14`` ran the new stage
(17:40 UTC on 29 December, 84 s at 8 threads, after a 39 s extraction), the
final stage (175.5 s) and GDS, to 17:47 UTC.

Clock gate stage
----------------

``build/nae_tile/logs/11_clock_vt.log``: the stage read its own extraction
of ``11_eco.odb`` at SS with the constraints' latency helper under on-chip
variation, as sign-off's timing session does, and found 1,916 cells on port
paths and 91 clock gates::

    CLOCK_VT: u_serializer/u_output_gate/u_icg: 282 registers, latest
      u_serializer/res_data[189]$_DFF_P_/CLK 72.0 ps after the mean of 621.5 ps;
      ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
    CLOCK_VT: u_serializer/u_output_gate/u_icg: 282 registers, latest
      u_serializer/res_data[189]$_DFF_P_/CLK 54.9 ps after the mean of 621.0 ps;
      ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL
    CLOCK_VT: 2 swaps
    CLOCK_VT: mean 620.6 ps; port registers from -449.7 to +45.3 ps of it at SS

(-449.7 ps is the lite clock divider, which the constraints list as clocked
apart.) Setup at SS read +27.3 ps before the swaps and +8.8 ps after them;
hold at SS +22.8 ps. Only the gate's master changed, so the route is top
run 20's: 1,238,479 um of wire and 746,787 vias.

Sign-off
--------

``signoff run signoff/nae_tile.toml -j 14 --record`` on the final layout,
17:47 to 19:02 UTC (75 minutes) at commit fa0de09::

    SIGNOFF PASS nae_tile: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

Figures of the run (``report.json``; ``runs/signoff.csv`` renewed from it):

- Setup: functional +8.8 ps at SS (``u_serializer/high_enable[0]`` into
  ``res_data[154]``), +173.7 ps at TT, +250.8 ps at FF; output setup at
  ``res_data[154]`` +83.5 ps at SS; shift +972.1 ps at SS.
- Hold: functional +22.8 ps at SS, +25.2 ps at TT, +10.3 ps at FF (the scan
  link from ``u_serializer/g_queue[1].entry_data[17]`` into
  ``cross_enable[5]``); shift +40.0 ps at SS, +22.1 ps at TT, +9.6 ps at FF.
- Clocks: port registers within 58.2 ps of the mean at SS (a fill buffer's
  register, early), 53.6 ps at TT and 57.4 ps at FF (``res_data[189]``,
  late), against 62.5 ps; clock-pin slew at most 59.5 ps at TT (limit 60).
- Slew: no pin over at any corner; worst 311.2 ps at SS
  (``u_serializer/wire2997/A``, limit 320 ps).
- 8,978.9 um2 of the top's cell area, 70,216 placed cells, 74.49%
  utilization; power 150.91 mW over the all-hit window (leakage 0.22 mW,
  clock 3.77 mW, macros 129.52 mW); IR drop VDD 1.384% (9.69 mV at
  ``u_slice2``), VSS 1.598% (11.2 mV at ``u_slice3``), limit 1.8%;
  ``drc``, ``lvs`` and ``routing`` pass.

The margins are thin: setup 8.8 ps, port skew 4.3 ps at SS and 5.1 ps at FF,
clock-pin slew 0.5 ps, hold 9.6 ps.

Project's checks
----------------

``make -k check-flat check-ir-record check-targets check-scan check-reset-x
NUM_CORES=6 IR_RUN="top run 21, slice run 14"``, 19:27 to 20:03 UTC, on top
run 21's and slice run 14's sign-off databases:

- flat timing passes: functional SS setup +8.8 ps, hold +20.9 ps;
  functional FF hold +8.2 ps; shift SS setup +972.1 ps, hold +21.6 ps;
  shift FF hold +8.2 ps;
- IR per instance passes: worst ``u_slice3`` VSS 2.770% of 3%
  (``runs/nae_tile/ir_instances.txt``);
- SLVT share passes: top 15.23% (10,693 of 70,216 cells), slice 0.45%;
- scan: all 20 chains (29,556 flops) shift and capture, in the order of
  the chain view, 384 start-dependent bits all on the masked-flop list;
  the slice's two chains pass;
- four-state reset simulation passes;
- ``check-targets`` fails: clock balance across the levels at SS,
  ``u_slice3``'s mean flop arrival 63.6 ps and ``u_slice7``'s 63.3 ps from
  the top's mean (limit 62.5 ps); the other slices and every slice at FF
  pass (at most 35.9 ps at FF). Top run 15 read 53.4 ps. The cause was not
  analysed; the two clock gates that the ECO round delays (640 registers
  moved later by about 35 to 60 ps) raise the top's mean and are a
  candidate, not a finding.

What was not run
----------------

The top's release run, the views' and hand-off SDC's checks, ``make
handoff``, the interface and output slew tables and ``make eco-gap``. The
hand-off views were written (``make tile-handoff``) and the layout picture
drawn (``runs/nae_tile/routed.png``).
