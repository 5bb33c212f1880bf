Top run 16: the release 1.0.1 rebuild
=====================================

Top run 16 rebuilds the top from RTL for release 1.0.1 in a fresh clone of
commit 505d464 on a new machine, with an empty build folder and
``/var/cache`` empty. Its slice is slice run 13, slice run 12's layout bit
for bit (``runs/nae_slice/signoff.rst``). ``make tile-gds tile-handoff
NUM_CORES=14`` started at 18:43 UTC, once the slice's hand-off views were
written. The clone was later moved on to the commits that change only the
sign-off configurations, the records and new hand-off scripts; no input of
a top stage changed, so the stages below are keyed as at 505d464.

The first working period on this machine ended during the detailed route.
The build folder was kept, and the next one resumed the run in the same
clone and build folder at commit 6159a99, which makes the detailed route
read the hold stage's database (NAE tile design review, H6). That changed
the route's inputs, so the route started again from the hold stage's
database (``make tile-gds NUM_CORES=14``, 23:31 UTC); every earlier stage
was found up to date by its inputs' content.

Stages
------

Elapsed time and peak memory of each stage
(``build/nae_tile/logs/stage_times.txt``)::

    stage        threads  elapsed   peak memory
    1_synth         8       1.8 min   0.4 GB
    2_floorplan     8       0.4 min   0.8 GB
    3_pdn           8       4.1 min   2.6 GB
    4_scan          8       0.3 min   0.8 GB
    5_place         8      14.7 min   2.2 GB
    6_placed        8      28.3 min   2.7 GB
    7_cts           7       3.4 min   1.6 GB
    8_post_cts      7      11.9 min   1.7 GB
    8_shift         7      16.3 min   1.8 GB
    8_lite          7       1.0 min   1.3 GB
    9_grt           7      71.7 min   3.2 GB
    9_hold          7       4.3 min   2.7 GB
    10_route       14     102.7 min  21.1 GB
    11_named       14       0.1 min   0.3 GB
    11_extract     14       1.0 min   1.0 GB
    11_eco_slow    14       0.9 min   1.2 GB
    11_eco_shift   14       1.6 min   1.2 GB  (SS and TT)
    11_eco         14     102.2 min  25.0 GB
    11_final       10       3.6 min   3.8 GB

The stages took 1.07 to 1.6 times as long as those of top run 13 on its
machine (placement 14.7 min against 11.0, the shift hold stage 16.3 min
against 10.1, the global route stage 71.7 min against 67.0). Stages 1 to 6
ran beside the slice's sign-off runs, and every stage beside the checks of
the hand-off scripts (up to 5 threads).

Global route
------------

``logs/9_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819123        638070           35.08%             0 /  0 /  0
    M3             2295713        501655           21.85%             0 /  0 /  0
    M4             1757080        456432           25.98%             0 /  0 /  0
    M5             1697815        223576           13.17%             0 /  0 /  0
    M6             1141323        214586           18.80%             0 /  0 /  0
    M7             1076311         22455            2.09%             0 /  0 /  0
    Total          9787365       2056774           21.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1280256 um

The global route has no overflow. Its setup slack after the stage's repair
is +28.1 ps and its hold slack -26.7 ps (placement and global-route
estimates); the hold stage at FF alone then reads +9.6 ps.

Detailed route
--------------

``logs/10_route.log``: 0 violations after six passes (21,785, 4,635,
3,168, 125, 8, 0), 678,333 vias (top run 13: nine passes, 683,806 vias).
The stage ran beside the view trials below and one CI-like ``make test``
(up to 6 more threads), and took 102.7 minutes against run 13's 68.0.

ECO round
---------

Shift sessions (``logs/11_eco_shift_SS.log``, ``_TT.log``), before the
edits::

    ECO: clock scan_clk at SS: top mean 593.4 ps over 8775 registers,
         flat mean 572.0 ps over 29559, offset -21.3 ps
    ECO: 8 register inputs and 0 other endpoints under 10 ps of shift hold at SS
    ECO: clock scan_clk at TT: top mean 445.0 ps over 8775 registers,
         flat mean 435.3 ps over 29559, offset -9.7 ps
    ECO: 1 register inputs and 0 other endpoints under 10 ps of shift hold at TT

All eight at SS are input paths read against the flat mean: seven
``edge_data`` bits into the edge intake's skid register and ``rst_n`` into
the core reset synchronizer's first stage. Each got one buffer.

SS session (``logs/11_eco_slow.log``): setup -24.1 ps before the edits on
``m_axi_rready`` (the path from the core reset synchronizer, as in run
15), nine RVT cells on it swapped to LVT; no slew repair needed; four clock
gates delayed by three or four buffers ahead of their clock pins, against
one in run 15: ``u_pass_through/u_second_gate`` (512 registers, 547.0 to
632.6 ps on average), two beat gates of the fourth fill buffer (128
registers each, about 561 to 612 ps) and the park buffer's slot 28 (43
registers, 550.7 to 603.5 ps), against the core's mean of 632.8 ps.

FF session (``logs/11_eco.log``): hold -20.5 ps before the edits (TNS
-99.0 ps; run 15: -18.6 and -99.4 ps); flat offset at FF -6.7 ps; 55
endpoints under the 12 ps margin, three of them slice inputs
(``u_slice5/fill_data``, 10.4 to 11.9 ps), which the round does not buffer;
52, 24, 1 and 0 buffers in its four rounds, 85 hold buffers on 59 register
inputs (run 15: 93 on 67), none held back for setup; hold +10.4 ps after,
new nets without parasitics. 98 cells added, 9 resized or swapped, 161
nets changed; the guides of 65,516 unchanged nets put back and the block
routed again in detail on them: 0 violations after eight passes (22,409,
4,561, 3,364, 160, 26, 4, 4, 0), 680,051 vias, 1,190,291 um of wire.

Hand-off scripts on this run's databases
----------------------------------------

The new hand-off scripts were tried on copies of this run's databases
before a final layout existed, outside the run's build folder:

- ``make tile-sdc`` and the standalone check on a renamed copy of
  ``8_lite.odb`` with placement parasitics: the plain ``sta`` session and
  the reference session agree at all six modes and corners on 1,832 ports
  (func SS: setup +10.7 ps at ``m_axi_rvalid``, hold +22.9 ps at
  ``edge_data[62]``, both estimates).
- ``make views-tile`` and ``views-check-tile`` on a copy of ``9_hold.odb``
  with global-route parasitics, at commit 8f4957e (before the views'
  sessions dropped the clock gates' ``when`` condition): functional SS and FF pass on 7,276 arcs
  each; shift SS fails on two of 7,240 arcs, the hold of ``scan_en``, whose
  view lies 4.5 and 3.7 ps below the netlist against a tolerance of 2.9 ps
  (NAE tile integration notes, Timing views)::

    FAIL views: nae_tile shift SS scan_en hold fall rise: view 282.6 ps, netlist 287.1 ps, difference -4.5 ps past the tolerance of 2.9 ps
    FAIL views: nae_tile shift SS scan_en hold rise rise: view 258.4 ps, netlist 262.1 ps, difference -3.7 ps past the tolerance of 2.9 ps

Final layout
------------

The final stage (``logs/11_final.log``) and the GDS followed at 03:01 and
03:05 UTC. The clone was then moved to commit c4db2fc, which changes only
the view scripts, records and documents, and the following ran on the
final layout, side by side (sign-off's folders outside the project's
default ``build/signoff``, since a release run follows):

- ``signoff run signoff/nae_tile.toml --only power,ir --record -j 5 --out
  build/signoff_record/nae_tile``: ``power`` and ``ir`` pass; the record
  went to ``runs/signoff.csv`` (commit 666cc91).
- ``signoff run signoff/nae_tile.toml --only timing -j 5 --out
  build/signoff_timing/nae_tile``: ``parasitics``, ``electrical`` and
  ``corners`` pass and ``slack`` fails (below). The run was then stopped by
  mistake, together with a process group it shared, before ``clocks``,
  ``sdc``, ``constrained`` and ``exceptions`` had reported; its reports and
  extraction stayed, and the figures below are read from its reports
  (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).
- The power check alone from a copy of the configuration without the
  window (``--only power``, in the build folder), for the whole run's mean.
- ``make tile-port-slew tile-interfaces tile-size`` and the layout picture
  (``runs/nae_tile/run16/``), ``make check-ir-record``, ``make check-flat``
  against the timing run's extraction, ``make eco-gap``, ``make tile-sdc``,
  ``make views-tile views-check-tile``.

Sign-off timing (worst slack; ``setup.rpt``, ``hold.rpt``)::

    mode   corner  setup        hold
    func   SS       +40.2 ps    +22.6 ps
    func   TT      +192.8 ps     +6.3 ps
    func   FF      +269.7 ps     -6.8 ps   10 of 19,031 endpoints miss, 19.4 ps in all
    shift  SS    +1,180.4 ps    +31.1 ps
    shift  TT    +1,402.2 ps     +6.3 ps
    shift  FF    +1,525.8 ps     -6.8 ps   10 of 27,890 endpoints miss, 19.4 ps in all

The five misses that the reports list (-6.8, -3.0, -2.5, -1.6 and -1.4
ps) are scan links into registers of the park buffer's slot 28
(``u_miss_side/u_park_buffer/gen_slot[28]``, ``SI`` of ``entry[3]``,
``source[10]``, ``entry[1]``, ``source[14]`` and ``source[25]``), and so is
every register input under 4 ps in the trial session below; the other
five misses are not listed by name. The ECO round's SS session delayed that slot's clock
gate by three BUFx12 ahead of its clock pin (550.7 to 603.5 ps at SS), since
its 43 registers were 82 ps early against the core's mean; the slot's
registers are the capture side of these links. In sign-off the first of
those buffers takes 46.0 ps at FF, with the wire from
``u_miss_side/delaybuf_7_clk`` that the old net to the gate had. The
round's FF session, which read the extraction made before its edits, read
hold +10.4 ps after its buffers with the new nets unextracted, and so did
not see these misses (``make eco-gap``, below). The flow's own FF
session on the ECO database with its own extraction, in a trial outside
the flow, read the same slot's worst link at -5.9 ps.

The worst setup path at SS is ``m_axi_rvalid`` into
``u_miss_side/u_read_master/reads_waiting[4]``, +40.2 ps, 460.8 ps in the
tile against 501.1 ps of budget (``run16/interfaces.txt``). Release 1.0
read +63.1 ps (``lite_phase`` into the clock divider), and its worst AXI4
read input had +73.4 ps. Of this path's 460.8 ps, 192 ps are the input
buffer and four repeaters between the pin and the read master; the share
that the new route and ECO round added was not separated from run 15's,
whose path is not on this machine.

Flat timing (``make check-flat``, one session per mode and corner, both
netlists and each slice instance's extraction):

- func SS: setup +57.6 ps (``m_axi_arvalid``), hold +11.9 ps
  (``edge_data[58]`` into the edge intake's skid register; run 15: +7.4 ps);
- func FF: hold -6.8 ps, 10 violators, the same slot-28 links;
- shift SS: setup +1,180.5 ps (``rst_n`` to ``res_valid``), hold +11.1 ps;
- mean clock arrival at SS: the top's 8,677 registers 601.2 ps, all 29,461
  579.4 ps; ``u_slice3`` 552.0 ps, 49.2 ps before the top's (limit 62.5 ps;
  run 15: 53.4 ps).

Power at the all-hit window (sign-off ``power``, TT, ``test=workload``)::

    item              window      whole run   change
    tile              147.83 mW   126.93 mW   +16.5%
    top's own cells    20.38 mW    19.00 mW    +7.3%
    each slice         15.93 mW    13.49 mW   +18.1%   (slice runs 13 and 12)

The top's own cells take 9.34 mW internal, 10.82 mW switching and 0.21 mW
leakage in the window (3.76 mW of it in the clock tree). The whole run's
tile figure adds the slice's whole-run mean to the top's own; the power
check itself counts each slice with its window figure in both runs.

IR drop at the window's power (sign-off ``ir``): VSS 1.574% (11.0 mV at
``u_slice3``), VDD 1.362% (9.53 mV at ``u_slice2``), limit 1.8% (release 1.0
at the whole run's mean: 1.34% and 1.16%). ``make check-ir-record
IR_RUN="top run 16, slice run 13"`` at 1.25 times the window's power
(``runs/nae_tile/ir_instances.txt``, ``ir_drop_map.png``): every instance and
rail passes; the worst is ``u_slice3`` VSS, 2.737% of 3% (top part 2.069%
of 2.25%, slice part 0.668% of 0.75%); the top's own cells 1.154% (VDD)
and 1.645% (VSS). The scaled estimate made before this run was 2.74%. No
grid change is needed.

Size (``make tile-size``): the top's 63,414 cells (15,432 hold buffers) and
15,098 taps and end caps, eight slices of 27,181 instances, 48 SRAMs;
295,960 instances in the tile (run 15: 295,633). Output pins: worst slew
68.2 ps, median 44.0 ps (``run16/port_slew.txt``).

The ECO round's blind spot (``make eco-gap``)
---------------------------------------------

``make eco-gap`` (``runs/nae_tile/eco_gap.txt``) times hold at FF on the
final database twice: as the round's FF session saw it (the extraction
before the edits, new nets without parasitics, moved pins without their
capacitance) and with the final extraction. The round's view reads
+10.4 ps, as the round's own log did; the final extraction -6.8 ps, as
sign-off did. On the worst 50 endpoints the gap is +24.2 ps on average and
+32.9 ps at most, and on every slot-28 link it lies in the capture clock
(+31.1 to +32.9 ps). The nets that account for it:

- ``u_miss_side/delaynet_7_clk``, +22.4 ps on 74 paths: the clock net that
  fed the slot-28 gate, split by the round's three buffers. In the round's
  view it keeps its old resistors and loses the gate's pin, so the first
  new buffer hangs on it without wire; rerouted, it has 66 segments against
  15 and 21.8 fF;
- the three nets that the round created between its buffers, +7.2, +1.0
  and less, without parasitics in the round's view;
- ``clknet_leaf_16_clk``, +5.4 ps on 80 paths, split the same way one
  level up;
- the pass-through gate's chain of run 15 (``u_pass_through/u_second_gate``),
  +2.2 ps on its first created net; its links read +6.5 to +8.7 ps of gap
  and stay above +8 ps.

Input paths: the round estimated the flat mean at FF 6.7 ps before the
top's, and flat timing measured 5.7 ps (1.0 ps apart); in shift mode at SS
21.3 against 22.2 ps. The worst input hold at FF in the signoff view is
+24.6 ps (``m_axi_rdata[126]``), +17.9 ps read flat by the estimate; flat
timing's worst input paths are at SS, +11.9 ps (``edge_data[58]``).

So the round's hold repair at FF must time a clock net that its SS session
splits with that net's new wiring, not the old extraction. That is the fix
for the next pass of this run; the layout is not patched here.

A trial outside the flow (a script in the build folder, not committed)
read ``11_eco.odb`` with its own extraction at FF (worst -5.9 ps, slot 28),
put a BUFx2 ahead of each of the 21 register inputs under 4 ps, took off
the wires of the 21 nets whose pins changed and routed incrementally
(``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). After 22 minutes at 8 threads and 24 GB the router was
still processing all 584,790 guides of the block, and the trial was stopped to
keep memory for the runs beside it. A patch stage on the routed top is
therefore no cheaper than the round's own reroute on this machine.

Hand-off views and SDC on the final layout
------------------------------------------

- ``make views-tile views-check-tile`` (``runs/nae_tile/views_check.txt``):
  7,276 arcs in each functional view and 7,336 in each shift view; all
  pass but six, the earliest clock-to-output of ``s_axil_bvalid`` and
  ``s_axil_rdata[4]``, ``[21]``, ``[22]`` and ``[26]`` at SS in functional
  mode, 2.9 to 3.2 ps after the netlist's against 2.9 ps. ``scan_en``
  passes in every shift view. The slice's views were written again with
  the same scripts for the top's sessions.
- ``make tile-sdc``, then ``make handoff-sdc-check SDC_LEVELS=nae_tile`` on
  a hand-off folder of links to this layout's files (the netlist and SPEF
  of ``make tile-handoff``), against the timing run's reports
  (``runs/nae_tile/handoff_sdc.txt``): all six files pass, 3,509 to 3,532
  port figures within 0.001 ps of sign-off's.

Not run
-------

On this layout: a whole sign-off run of the top and its release run (so
``drc``, ``lvs``, ``routing``, the function and logic checks, and
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` of the stopped
timing run), ``make check-scan check-reset-x check-targets`` and ``make handoff``
with a release 1.0.1 manifest. The layout misses hold, so release 1.0.1
waits for a patched top.
