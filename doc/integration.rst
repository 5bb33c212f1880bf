NAE tile integration notes
==========================

The NAE tile is handed off as the hardened block ``nae_tile``, which contains
eight instances of the hardened partition ``nae_slice``. ``u_slice0`` to
``u_slice3`` form the north row (orientation R0) and ``u_slice4`` to
``u_slice7`` the south row (MX), with the top's own logic in a spine between
them. The chip places 16 tiles. A tile is 569.7 x 382.32 um, runs at 800 MHz
and is routed on M1 to M7, with M8 and M9 carrying power only. It is powered
from a bump array over the whole tile. As placed in top run 15 and slice run
12 it holds 295,633 instances, 48 of them SRAMs, with fill cells not counted.
The ports, registers and their behaviour are specified in the NAE tile
interface, and the internal design in the NAE tile specification.

This describes release 1.0 (commit 505d464) and what release 1.0.1 has
renewed so far. In release 1.0, both levels were built from a clean checkout by one
``make signoff`` and pass their release sign-off runs (``signoff run
--release``, nothing open): the slice in slice run 12 (``SIGNOFF PASS``, 28
checks) and the top with its eight slice instances in top run 15
(``SIGNOFF PASS``, 29 checks). The project's own checks (flat timing across
the hierarchy, IR drop per slice instance, scan shift, the four-state reset
simulation and the targets that sign-off does not measure) pass on the same
layout. Every figure below is top run 15's or slice run 12's (whose figures
are slice run 11's bit for bit) unless it names another run. The hand-off
set and the SHA-256 of each file are in the release's manifest
(``runs/handoff_manifest.txt``). Release 1.0.1 takes power and IR over the
peak workload's all-hit window, and adds timing views and standalone
constraints that an integrator's tools can read (Timing views,
Constraints). Its slice is slice run 14, slice run 13's layout rebuilt bit
for bit for the current RTL (release run ``SIGNOFF PASS``). Its top is not
signed off: the last finished layout, top run 21, passes its whole sign-off
run, but the clock balance across the levels misses on it (Open items), and
its release run and hand-off checks were not run.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - pins
     - interfaces
   * - north
     - 369
     - edge stream (66), AXI4 read (303)
   * - south
     - 437
     - clock, resets, lite phase and test (46), result stream (285), AXI4-Lite
       (106)
   * - west
     - 513
     - ``pt_in_data``, ``pt_in_valid``, within the height of the spine
   * - east
     - 513
     - ``pt_out_data``, ``pt_out_valid``, within the height of the spine

North pins sit on M7 over the central channel and the two middle slices of
the north row. South pins stand on M5 and M7 at the mouths of the three
channels between the south slices. The AXI4-Lite pins are at the channel
between slices 4 and 5, the clock, resets, lite phase, scan, result control
and ``res_data[127:0]`` at the central channel, and ``res_data[255:128]`` at
the channel between slices 6 and 7.

Views
-----

Each level hands off the views below, collected under
``build/handoff/nae_tile/`` and ``build/handoff/nae_slice/``. The chip
instantiates ``nae_tile`` only. The slice's views are part of the set because
the top's netlist instantiates ``nae_slice``, so gate-level simulation and
flat timing need its netlist, Liberty and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - view
     - file
     - written by
   * - database
     - ``final.odb``
     - ``make tile-final``, ``make slice-final`` (``flow/LEVEL/finish.tcl``),
       after fill
   * - GDS
     - ``final.gds``
     - ``make tile-gds``, ``make slice-gds``, KLayout from the final DEF with
       the kit's cell layouts, and at the top with the slice's GDS
   * - abstract
     - ``LEVEL.lef``
     - ``make tile-handoff``, ``make slice-handoff``
       (``flow/LEVEL/views.tcl``, ``write_abstract_lef``, in the SS run)
   * - netlist
     - ``LEVEL.v``
     - the same script in the SS run, ``write_verilog`` without taps and
       fillers
   * - Liberty
     - ``nae_tile_CORNER.lib`` and ``nae_tile_shift_CORNER.lib``,
       ``nae_slice_func_CORNER.lib`` and ``nae_slice_shift_CORNER.lib``, each
       with an ``_early.lib`` beside it; ``nae_slice_CORNER.lib``, the views
       that the top was built and signed off with
     - ``make views-tile``, ``make views-slice`` (``flow/views``, Timing
       views); ``nae_slice_CORNER.lib`` by ``make slice-handoff``
       (``write_timing_model``, one OpenROAD run per corner on one thread),
       as were the top's views of release 1.0
   * - SPEF
     - ``LEVEL.spef``, named ``LEVEL_SS.spef``, ``LEVEL_TT.spef`` and
       ``LEVEL_FF.spef`` in the set
     - the final stage's extraction (OpenRCX with the kit's rules), copied by
       the hand-off target
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, six a level (``func`` and ``shift`` at
       SS, TT and FF); release 1.0 handed off ``LEVEL.sdc`` and
       ``LEVEL_shift.sdc``, copies of ``constraints/``
     - ``make slice-sdc``, ``make tile-sdc`` (``flow/sdc/reference.tcl`` and
       ``flow/sdc/write_sdc.py``), from ``constraints/`` on the final database
       and SPEF (Constraints)
   * - scan chain order
     - ``LEVEL_scan_chains.txt``
     - the scan stitching of each level's placement stage
       (``build/LEVEL/scan_chains.txt``); the tile's 20 chains composed from
       the top's four and each slice instance's two by ``make
       tile-scan-view``
   * - masked flops
     - ``nae_tile_masked_flops.txt``
     - ``make scan-masked-flops`` from the final netlists of both levels

Each Liberty view is written by an OpenROAD run that loads only that corner's
cell libraries. With several corners loaded, the fast model took the slow
clock-to-output and hid hold misses at the level above. The slice's views of
``make slice-handoff`` and release 1.0's top views were written by
``write_timing_model`` from the final database, the final SPEF and the
level's functional SDC with its ``set_driving_cell`` line removed, because
``write_timing_model`` would count the input driver into every arc. At the
slice that driver made hold at the top look 25 ps better than it was. Those
views model the ``func`` mode only. In the views of top run 15, 118 of the
1,834 pins carry no arc: the 106 AXI4-Lite ports, ``lite_rst_n``,
``scan_en``, ``scan_mode``, the seven constant bits ``m_axi_araddr[6:0]`` and
the two supply pins. The views of ``flow/views`` replace them (Timing views).

The kit has one RC rule set, so one extraction stands for every corner, and
the set names the same file three times. The kit has no layout for the SRAMs
(``fakeram_256x128``, ``fakeram_256x64``). They are empty cells in both GDS
files, and DRC and LVS took them as black boxes at their LEF pins.

Timing views
~~~~~~~~~~~~

Each level hands off one Liberty view per mode and corner, and beside each
an early view (``_early.lib``): ``nae_tile_CORNER.lib`` and
``nae_tile_shift_CORNER.lib`` for the top, ``nae_slice_func_CORNER.lib`` and
``nae_slice_shift_CORNER.lib`` for the slice. A Liberty arc holds one delay,
so the early view is the same model with the earliest clock-to-output of
every pin, and a chip reads it for the fast side (``read_liberty -min``) and
the view for the slow side. The delays carry no derate, because a chip
derates a model's delays. The setup, hold, recovery and removal values are
measured at the pins with the SDC's 5% derates, because a chip does not
derate a model's checks. ``flow/views/write_view.tcl`` starts from
``write_timing_model`` without the SDC's driver, load and port delays and
replaces its checks with the measured ones. ``write_timing_model`` writes an
arc only against a clock defined on a port of the block, so it drops every
``s_axil_*`` arc (``lite_clk`` is created at the clock mux output), writes
recovery and removal as setup and hold, and gives the latest clock-to-output
alone. Those are the causes of release 1.0's 118 pins without arcs.

``lite_clk`` rises at the rising edge of ``clk`` that ends the core cycle in
which ``lite_phase`` is high, and falls at the next rising edge of ``clk``.
The views relate every ``s_axil_*`` arc to the rising edge of ``clk``, with
the divider, the clock mux and the lite tree inside the arc. A chip must
therefore time the paths to and from those pins over two cycles of ``clk``
(``set_multicycle_path 2 -setup`` and ``1 -hold``). ``rst_n`` and
``lite_rst_n`` carry recovery and removal arcs at their synchronizers.

``scan_mode`` has no arc. The functional views hold it at 0 and the shift
views at 1, so the chip must hold it at the mode's value with the same case
analysis. ``scan_en`` has no arc in the functional views and is timed
against ``scan_clk`` on ``clk`` in the shift views. The constant outputs
``m_axi_araddr[6:0]``, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` have no
arc.

``make views-check`` times each view as a chip uses it, one instance behind
a ``BUFx2_ASAP7_75t_R`` on every input and 10 fF on every output, with the
SDC's derates and no port delays, and the final netlist with its SPEF the
same way. For every pin, edge and kind (setup, hold, recovery, removal,
latest and earliest clock-to-output, and a path through the block from an
input to an output) the two must agree within a tolerance built from these
terms:

- 5% of the data and clock paths, for a view whose checks carry no derate
  (zero for the views of ``flow/views``); checks only;
- the kit's steepest delay-to-slew slope of a buffer or inverter at its
  lightest load (0.394, 0.377 and 0.351 ps/ps at SS, TT and FF) times the
  difference between the slew that the view was written at and the slew at
  the pin, for the data pin (checks and paths through) and for ``clk``
  (checks and clock-to-output);
- the interpolation bound of an output's table at 10 fF, its second
  divided difference times the product of the distances to the two
  neighbouring axis points (clock-to-output and paths through);
- the clock's driver term: the largest difference in the clock's arrival
  at the first cells that ``clk`` drives, between the extracted net in the
  netlist and the lumped pin in the view (1.9 ps at SS at the top, 4.5 ps
  at the slice); checks and clock-to-output;
- the data pin's driver term, measured the same way at the first cells
  that the pin drives: at most 0.45 ps at the slice's pins, 0.96 ps at the
  top's but 4.2 ps at ``scan_en``, whose net reaches the scan-enable tree
  (top run 16's hold-stage database); checks and paths through;
- an allowance of 1 ps on every arc, which is set, not derived: the largest
  difference left once the terms above are taken off was 0.51 ps (the path
  from ``lite_rst_n`` to ``s_axil_*`` at FF in shift mode, on that
  database) and -0.16 ps at the slice.

A missing arc or a difference past its tolerance fails the check, and
``make views-fault`` (in CI) shows both failing on the placed slice. The
results (``runs/nae_slice/views_check.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - views
     - layout
     - result
   * - ``nae_slice_func_*``, ``nae_slice_shift_*``
     - slice run 13, final database and SPEF
     - pass, 10,488 arcs, at most 4.5 ps apart (tolerance 5.5 ps)
   * - ``nae_slice_CORNER.lib`` (``make slice-handoff``)
     - slice run 13
     - fail, 229 earliest clock-to-output arcs (4 at SS, 7 at TT, 218 at FF)
   * - ``nae_tile`` functional SS and FF (scripts of commit 8f4957e)
     - top run 16's ``9_hold.odb``, global-route parasitics
     - pass, 7,276 arcs each
   * - ``nae_tile_shift`` SS (scripts of commit 8f4957e)
     - the same
     - fail, 2 of 7,240 arcs: hold of ``scan_en`` 4.5 and 3.7 ps below the
       netlist's, against 2.9 ps
   * - ``nae_tile_shift`` SS and FF (the scripts of commit e1552b0)
     - the same
     - pass, 7,336 arcs each; 0.51 ps of the 1 ps allowance in use at most
   * - ``nae_tile``, ``nae_tile_shift``, all three corners (commit c4db2fc)
     - top run 16, final database and SPEF (a layout that misses hold at
       FF, README Status)
     - fail, 6 of 43,836 arcs: the earliest clock-to-output of
       ``s_axil_bvalid`` and ``s_axil_rdata[4]``, ``[21]``, ``[22]`` and
       ``[26]`` at SS in functional mode, 2.9 to 3.2 ps later in the view
       than in the netlist against 2.9 ps (``runs/nae_tile/views_check.txt``);
       every other arc passes

The ``scan_en`` misses were in the data side. The view takes the pin's
driver into the pin's lumped capacitance, while in the netlist that driver
sees the extracted net into the scan-enable tree, 4.2 ps apart at SS; the
data pin's driver term now measures it. With the clock's terms left off the
paths through the block, where no clock is, the same run then showed the
early view's paths from ``rst_n`` and ``lite_rst_n`` to ``s_axil_*ready``
1.7 ps too early at FF: the early view had shifted both output edges of a
path by the earlier of its two input edges' offsets. A unate path now takes
the offset of the input edge that gives the output edge, and those arcs
agree within 0.7 ps.

On top run 16's final layout the six misses are measured arcs: the
``s_axil_*`` outputs of the functional views, which write_timing_model
cannot relate to ``clk`` and which are written from a session of their own.
Their earliest clock-to-output lies 2.1 to 3.2 ps after the netlist's at
all three corners (within tolerance at TT and FF), so the view makes hold
at the chip's side of those pins up to 0.3 ps more optimistic than the
tolerance allows. The cause was not found; it is listed as open.

The check also shows that the slice's views of ``make
slice-handoff``, which the top's build and sign-off read, are optimistic
against slice run 13's netlist: their hold checks are 24.8 to 36.1 ps below
it at SS, 14.6 to 22.2 ps at TT and 9.9 to 15.2 ps at FF, their earliest
clock-to-output 16.1 to 53.1 ps later, and their setup checks 5.2 to 18.9 ps
below at SS. They were written with an ideal clock (no slew at ``clk``)
and without the early clock-to-output; flat timing, which reads the
slice's netlist and extraction instead, stands in for them at the
boundary (``make check-flat``). The top's next rebuild from synthesis is to
read the views of ``flow/views``.

The views' sessions read the kit's sequential cells without the ``when``
condition of the clock gates' clock arcs, as sign-off does (Constraints).
Until commit b7533de they kept it, the timer stopped the gated clocks in shift
mode, and the slice's shift views had no arc at ``scan_in[1]``,
``scan_out[1:0]`` and ``fill_data``; the slice's figures above are from
after the change. The top's were written before it, and its shift view then
had no arc at the ``scan_out`` and odd ``scan_in`` pins.

Constraints
~~~~~~~~~~~

The committed SDC counts every port budget from the mean clock arrival at
the level's registers, which it measures on the layout when it is read
(``at_mean_arrival`` of the sign-off installation, sourced from
``/opt/signoff/sdc.tcl``). An integrator's tool has neither that file nor the
database, so release 1.0's copies of the committed SDC stopped at the
``source`` line in a plain OpenSTA session.

The hand-off SDC is therefore resolved. For each level, mode and corner,
``flow/sdc/reference.tcl`` reads the committed SDC through the installation
in one OpenROAD session on the final database and SPEF, as sign-off does,
with clocks propagated, and records the register clock pin that
``at_mean_arrival`` picks for each clock. ``flow/sdc/write_sdc.py`` then
writes the committed SDC with its comments, without the ``source`` line, with
each budget given as ``-clock CLOCK -reference_pin PIN`` and with
``set_propagated_clock [all_clocks]``. The pin differs from one corner to the
next, so there is one file a mode and corner. In slice run 13:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - corner
     - reference pin of ``clk`` (``func``) and ``scan_clk`` (``shift``)
     - mean arrival
   * - SS
     - ``gen_lane[4].u_lane/row1[4]$_SDFF_PP0_/CLK``
     - 251.7 ps
   * - TT
     - ``gen_lane[6].u_lane/row1[18]$_SDFF_PP0_/CLK``
     - 181.7 ps
   * - FF
     - ``gen_lane[6].u_lane/row1[13]$_SDFF_PP0_/CLK``
     - 143.0 ps

A file holds only for the netlist and SPEF of its own layout. It must be read
with that corner's libraries alone, with recovery, removal and clock-gating
checks on. The kit's sequential Liberty gives the clock gates' clock arcs a
``when`` condition (``(ENA) + (!ENA * SE)``), which sign-off and the
project's sessions drop from a run-time copy. A tool that keeps it stops the
clock behind a gate, and with the slice's shift SDC it then times no port at
all, because the reference pin sits behind such a gate.

``make handoff`` resolves the files where their inputs changed, copies them
into the set and checks them (``make handoff-sdc-check``). A plain ``sta``
session for each level, mode and corner reads nothing but the hand-off set
(the kit's cell Liberty of that corner, the level's netlist, SPEF and
resolved SDC, and at the top the slice's Liberty) and stops on any warning
in reading them or on any ``source``. Each port's worst setup and hold slack
must match the reference session and sign-off's own figures
(``timing/MODE/CORNER/`` of the run) within 0.01 ps. The three sessions run
one timer on the same cells, extraction values and constraints, and
sign-off's extraction of the final database differs from the final SPEF only
in its hierarchy divider, so anything above the figures' rounding of
0.001 ps is a difference in what was read. On slice run 13 all six files
pass, with 437 of the 440 ports timed for setup and for hold and all 872
port figures within 0.001 ps of the slice's release run
(``runs/nae_slice/handoff_sdc.txt``). On top run 16's final layout
(``make tile-sdc``, and the check on the netlist and SPEF of ``make
tile-handoff`` with ``SDC_LEVELS=nae_tile``) all six files pass: 1,820 of
the 1,832 ports timed for setup and 1,818 for hold in functional mode
(1,821 and 1,821 in shift mode), and 3,509 to 3,532 port figures within
0.001 ps of that layout's sign-off timing run
(``runs/nae_tile/handoff_sdc.txt``). That layout misses hold and is not
signed off, so the files of release 1.0.1 are to be resolved again on the
patched top. ``make handoff-sdc-fault`` (in CI) shows the check failing on a
file with one port delay changed by 1 ps and on the unresolved copy, on the
placed slice.

Manifest
~~~~~~~~

``make handoff HANDOFF_RUN="..."`` copies both levels' views, as
``slice-handoff`` and ``tile-handoff`` left them, the scan chain order views
and the masked-flop list into ``build/handoff/LEVEL/``.
``flow/scripts/handoff_manifest.py`` then writes
``build/handoff/manifest.txt``. The target rebuilds nothing. The manifest
names the run, the commit (and whether tracked files had local changes) and
the verdict of each sign-off report that ``HANDOFF_REPORTS`` lists, marked as
a sign-off or a release run. For each file it gives the level, view, size,
SHA-256 and source, and marks the file ``same`` where a sign-off run read that
source and recorded the same SHA-256. The target fails when the run is not
named, a file is missing or empty, a file is of no known view, a file differs
from its source as signed off, or a database or GDS is not among the inputs
of the sign-off runs. ``make handoff-fault`` (in CI) shows the last two
checks failing on bad inputs.

Release 1.0's manifest (``runs/handoff_manifest.txt``) was written for top run
15 and slice run 12 at commit 956c14a without local changes, from the two
release runs, both PASS. It lists 27 files. Both databases, both GDS files,
the four SDC files and the slice's LEF and Liberty views are marked as signed
off. The top's LEF and Liberty views, both netlists, both SPEF files and the
scan views are not among the inputs that the sign-off runs recorded, so the
manifest gives only their checksums.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - corner
     - supply
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Sign-off times setup, hold and slew at all three corners, and takes power and
clock-pin slew at TT. Cells and nets take a 5% on-chip variation derate (0.95
early, 1.05 late) in both modes. The SRAMs have a typical view only (see
Estimates).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``func``
     - ``shift``
   * - SDC
     - ``nae_tile.sdc``
     - ``nae_tile_shift.sdc``
   * - clock on ``clk``
     - ``clk``, 1.25 ns
     - ``scan_clk``, 10 ns
   * - AXI4-Lite domain
     - ``lite_clk``, 2.5 ns, from the divider
     - ``scan_clk`` through the clock mux
   * - ``scan_mode``
     - 0 (case analysis)
     - 1 (case analysis)
   * - ``scan_en``
     - 0 (case analysis)
     - timed as an input
   * - resets
     - asynchronous, to the synchronizers within 1,250 ps
     - synchronizers bypassed, timed as inputs
   * - Liberty views
     - SS, TT, FF
     - SS, TT, FF (``flow/views``; release 1.0 had none)

The release run of top run 15 reads, with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - mode
     - setup at SS
     - hold at SS
     - hold at TT
     - hold at FF
   * - ``func``
     - +63.1 ps from ``lite_phase`` into the clock divider, +91.3 ps at the
       output ``m_axi_arvalid``
     - +17.1 ps
     - +24.8 ps
     - +5.9 ps
   * - ``shift``
     - +1,177.8 ps at the outputs, +5,001.9 ps between registers
     - +30.9 ps
     - +24.9 ps
     - +5.9 ps

Functional setup is +196.4 ps at TT and +272.4 ps at FF. In the ``shift``
mode the removal check at the reset synchronizers has +62.8 ps at SS,
+54.6 ps at TT and +41.5 ps at FF. The least hold slack at FF, +5.9 ps in
both modes, is a scan link from the park buffer into a pass-through output
register (``u_pass_through/pt_out_data[238]``, SI).

Read flat, with both netlists and each slice instance's extraction (``make
check-flat``), the tile has +64.0 ps of setup and +7.4 ps of hold at SS and
+5.9 ps of hold at FF in the ``func`` mode, and +1,177.8 ps of setup and
+7.6 ps of hold at SS and +5.9 ps of hold at FF in the ``shift`` mode. The least hold read flat is at the edge stream inputs: the
input delays count from the mean arrival at all registers, the slices'
included, which lies about 27 ps before the mean at the top's own registers
at SS (NAE tile design review, L8).

Port budgets
~~~~~~~~~~~~

The SDC gives each interface an external delay at the tile pins. An input
budget runs from the clock edge, taken at the mean arrival of the port's clock
at the tile's port registers, to the data at the pin. An output budget runs
from the pin to the next such edge. Minimum delays are 0. Every port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - ports
     - clock
     - input
     - output
   * - ``edge_valid``, ``edge_data``
     - ``clk``
     - 560 ps
     -
   * - ``edge_ready``
     - ``clk``
     -
     - 500 ps
   * - ``m_axi_*``
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_dest``
     - ``clk``
     -
     - 500 ps
   * - ``res_ready``
     - ``clk``
     - 500 ps
     -
   * - ``pt_in_data``, ``pt_in_valid``
     - ``clk``
     - 500 ps
     -
   * - ``pt_out_data``, ``pt_out_valid``
     - ``clk``
     -
     - 500 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,250 ps
     - 1,250 ps
   * - ``lite_phase``
     - ``clk``
     - 625 ps
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 250 ps
     - 250 ps
   * - every port in the ``shift`` mode
     - ``scan_clk``
     - 4,000 ps
     - 4,000 ps

The edge stream inputs, the AXI4 read port, the result outputs, the
pass-through and the AXI4-Lite port carry the specification's locked budgets.
``edge_ready``, ``res_ready``, ``lite_phase`` and the scan ports take budgets
that the specification leaves to the project. The scan ports carry no data in
the ``func`` mode, and 250 ps leaves the rest of the cycle for the wire from
the south edge to the north slices. In the ``shift`` mode 4,000 ps on each
side leaves 2 ns for the path from ``rst_n`` through the bypassed synchronizer
to the four outputs that the reset gates.

The partner's registers must be clocked at the tile's mean arrival, or the
difference must be taken from the budget. The mean arrivals at the port
registers in top run 15's release run are:

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - clock
     - port registers
     - SS
     - TT
     - FF
   * - ``clk`` (``func``)
     - 1,805
     - 0.605 ns
     - 0.455 ns
     - 0.371 ns
   * - ``lite_clk`` (``func``)
     - 96
     - 0.649 ns
     - 0.475 ns
     - 0.374 ns
   * - ``scan_clk`` (``shift``)
     - 8,773
     - 0.605 ns
     - 0.455 ns
     - 0.371 ns

The port registers of ``clk`` lie within 35.8 ps of their mean at SS
(62.5 ps allowed), those of ``lite_clk`` within 2.7 ps (125 ps allowed) and
those of ``scan_clk`` within 62.2 ps (500 ps allowed).

Clocks
------

``clk`` is the core clock (1.25 ns) and enters on the south edge at the
centre. The register tree drives the top's flops and clock gates. An H-tree of
BUFx12 drives the eight slice clock pins ahead of the top's flops by as much
as each slice's own tree takes at SS (205.1 ps at the midpoint of early and
late arrival on slice run 14's views); in release 1.0 the tree stage took a
fixed 270 ps for it (NAE tile design review, F5). The test
enable of every clock gate is ``scan_en``. Clock-pin slew is 46.3 ps at TT
(60 ps allowed) in top run 15.

``lite_clk`` (2.5 ns) is made inside the tile. The divider flop
``u_clock_divider/u_divider`` samples ``lite_phase`` on ``clk``, and its
output passes the clock mux ``u_clock_mux`` (an AO22 and an inverter) to the
lite tree, which drives the AXI4-Lite slave and its two reset synchronizers.
The SDC creates ``lite_clk`` at the mux output as ``clk`` divided by two,
because a clock on the divider's own output crashed the tree builder. The
divider needs no reset and runs through both resets.

In the ``shift`` mode ``scan_mode`` switches the mux to ``clk``, so the whole
tile runs on ``scan_clk`` (10 ns) from the port ``clk``. Every clock carries
38 ps of setup and 8 ps of hold uncertainty.

Two registers are clocked ahead of the mean on purpose, and sign-off times
their port paths at their own clock pins. The divider takes its clock from a
buffer at the root, so that the mux and the lite tree behind it bring
``lite_clk`` to the AXI4-Lite registers near the core's mean. The second stage
of the core reset synchronizer hangs on an earlier tree net, so that the reset
tree behind it meets its budget, and ``rst_n`` reaches it only as an
asynchronous assertion. ``lite_phase`` is therefore timed against the
divider's clock pin rather than the mean. In top run 15's SS view its arcs are
a setup of -144.7 ps and a hold of 172.6 ps for rising data (-126.5 ps and
145.3 ps for falling data) against the rising edge of ``clk`` at the pin.

lite_phase
~~~~~~~~~~

``lite_phase`` carries the phase of the fabric's 400 MHz clock into the core
domain. It must be high in the core cycle that ends at each rising edge of the
fabric clock and low in the other, with the waveform given in the NAE tile
interface (Clocks), and it must keep running through both resets. Every tile
receives the same waveform, so every tile's ``lite_clk`` has the fabric's
phase and one fabric clock meets the 1,250 ps budgets of all 16 tiles.

Where the fabric clock is made by a toggle register on ``clk``, the input of
that register is high in the cycle before the fabric clock rises and is the
waveform required. A pipeline register on ``clk`` in the distribution delays
``lite_phase`` by one cycle and so inverts its phase. The number of such
stages from the source to the tile pin must be even, or the source must be
taken from the other phase.

Resets
------

Both resets are active low and asynchronous at the pins. The path from each
pin to its synchronizer is held within 1,250 ps (clock latency ignored) and
has no hold check, because the synchronizers take a release at any phase.
Each domain leaves reset two rising edges of its clock after its pin rises.
In the ``shift`` mode ``scan_mode`` bypasses the synchronizers and the tester
holds both resets high.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum low time
     - at the ports
   * - ``rst_n`` alone
     - 8 cycles of ``clk`` (10 ns)
     - ``edge_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``res_valid``
       are low from the first rising edge of ``clk`` after ``rst_n`` falls
       until the tag initialization ends. ``edge_ready`` then rises between
       256 and 272 cycles after the first rising edge of ``clk`` with
       ``rst_n`` high. Reads in flight, open destinations and a result cut
       short are dropped, and the registers return to 0.
       The AXI4-Lite slave sees the reset at the third rising edge of
       ``lite_clk`` after ``rst_n`` falls and takes no address from then
       until the sixth edge after ``rst_n`` rises. Its readies come from
       registers, so the master and the slave agree on every handshake at any
       phase of ``rst_n``. An access that the slave took and the core had not
       acknowledged is answered with SLVERR and read data 0. The pass-through
       continues.
   * - ``lite_rst_n`` alone
     - 4 cycles of ``lite_clk`` (10 ns)
     - Every ready and valid output of the AXI4-Lite slave is low. An access
       in progress is cancelled and gets no response, and a write that the
       core domain had performed stays performed. The core ports keep
       working.

One pulse of 10 ns on both pins serves both resets. The full rules are in the
NAE tile interface (Resets).

Interface resets
~~~~~~~~~~~~~~~~

The edge stream, the AXI4 read port and the result stream belong to the core
reset domain. Their partners must be reset with ``rst_n``, from the same reset
source and for at least as long, because a read in flight or a result cut
short cannot be recovered from one side.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - partner
     - behaviour required across a core reset
   * - edge source
     - Drops its valid. After the reset it starts with the first edge of a
       destination and resends each destination that had not sent its result.
   * - AXI4 interconnect port
     - Drops the tile's outstanding reads and returns no beat of a read issued
       before the reset. Drops its own ``m_axi_arready`` and ``m_axi_rvalid``.
   * - result sink
     - Discards a result of which it has taken fewer than 12 beats. The next
       beat after the reset is beat 0 of a new result.
   * - AXI4-Lite master
     - Reset with ``lite_rst_n``. An access cancelled by that reset gets no
       response.

An access to the AXI4-Lite slave that meets a core reset alone is answered
with SLVERR, so the AXI4-Lite master needs no reset for it.

Pass-through
~~~~~~~~~~~~

The dense-transform neighbour's 512-bit result bus and its valid cross the
tile from west to east through two register stages in the spine, with a
latency of two cycles of ``clk`` and no stall or ready. The stages have no
reset and keep streaming through a core or AXI4-Lite reset of this tile, so
the neighbour and the NoC router must reset their own ends of the bus.
``pt_out_valid`` is undefined until two cycles of ``clk`` after
``pt_in_valid`` is driven. In the ``shift`` mode the stages are on the scan
chains and ``pt_out_valid`` and ``pt_out_data`` toggle with scan data, so the
router must ignore them in that mode.

Scan
----

The tile has full scan with clock gating. In the ``shift`` mode the tester
drives ``scan_mode`` = 1 and ``scan_en`` = 1, runs ``scan_clk`` on ``clk`` and
holds ``rst_n`` and ``lite_rst_n`` high, and ``lite_phase`` is ignored.
``scan_mode`` routes ``clk`` to the AXI4-Lite domain, bypasses the three reset
synchronizers and holds the chip enable of every SRAM low. A capture cycle
takes ``scan_en`` = 0 with ``scan_mode`` still 1. In the ``func`` mode both
are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - chains
     - route
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 15
     - chains ``2s`` and ``2s+1`` through ``u_slice<s>``, s = 0 to 7
     - 1,299
     - inverted
   * - 16 to 19
     - the top's own flops
     - 2,192
     - not inverted

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Each link runs from
a flop's QN to the next flop's SI, so a bit is inverted at each flop it
passes, and a chain of odd length inverts. The chains hold 29,552 scan flops,
20,784 in the slices and 8,768 in the top. The six flops of the reset
synchronizers and the divider flop are not scanned. In top run 15 all 20
chains shift and capture on the final netlists (``make check-scan-tile``),
and the slice's two chains on its own (``make check-scan-slice``, slice run
12).

Chain order view
~~~~~~~~~~~~~~~~

The placement stage of each level stitches its chains by location and writes
the order it stitched to ``build/LEVEL/scan_chains.txt``, one line a flop
giving the scan port, the position counted from ``scan_in`` and the flop's
instance name. ``make tile-scan-view`` (``tb/scan/compose_view.py``) composes
the tile's view ``build/nae_tile/scan_chains_tile.txt`` from the top's four
chains and, for each slice instance, the slice's two chains under the
instance's name on ports ``2s`` and ``2s+1``.

``make check-scan-tile`` traces the chains through both netlists and compares
the traced order with the view flop by flop (``tb/scan/compare_order.py``). A
chain that differs at any position fails the check. The trace itself fails on
a broken or shared chain, a scan flop on no chain, or a chain that does not
pass through its slice instance. The shift simulation then loads and unloads
each chain and compares its measured length and inversion with the traced
ones. ``make check-scan-order-fault`` exchanges two neighbouring flops
(positions 650 and 651 of chain 1) in the slice's view and must fail at
exactly those positions. On the netlists of top run 15 and slice run 12 the
traced order equals the view on all 20 chains (29,552 flops).

Masked flops
~~~~~~~~~~~~

While ``scan_mode`` holds the SRAMs disabled their read data is undefined. A
flop whose D input an SRAM output reaches through logic captures an unknown
value, and so does a flop behind a clock gate whose enable it reaches. ``make
scan-masked-flops`` (``tb/scan/masked_flops.py``) finds these flops in the two
netlists and writes them to ``build/sim_checks/scan/masked_flops.txt``, one
instance name a line, for the pattern generator to mask at capture. On the
netlists of top run 15 and slice run 12 the list holds 2,672 of the 29,552
scan flops, all in the slices (334 in each instance):

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - registers of the eight slices
     - flops
     - reached through
   * - stage features read from the data banks
     - 1,024
     - D input
   * - tag victim fields, ways, bits, roots and write flags
     - 752
     - D input
   * - tag pending fields, bits, roots and valid flags
     - 736
     - D input
   * - ``hit_way`` and stage valid flags
     - 24
     - D input
   * - stage weights and rows
     - 72
     - clock gate of their stage
   * - tag pending sets
     - 64
     - clock gate of the pending update

``make check-scan-tile`` shifts from two random starts in Verilator and
treats a captured bit that differs between them as unknown. It allows the
bits of this list to differ and fails on any other. In top run 15, 384
captured bits differed between the two starts, all of them tag victim
registers on the list.

Constant outputs
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - port
     - value
     - reason
   * - ``m_axi_araddr[6:0]``
     - 0
     - a vertex record is one aligned 128-byte block
   * - ``s_axil_bresp[0]``
     - 0
     - the slave answers only OKAY (00) or SLVERR (10)
   * - ``s_axil_rresp[0]``
     - 0
     - the slave answers only OKAY (00) or SLVERR (10)

Each of the nine is a constant in the RTL, so it reads 0 from power-up on,
before either reset and before the first access. Sign-off allows these nine
outputs as constant, and they carry no arc in the Liberty views. In top run 11 the seven address bits came from one tie cell
and the two response bits from another, both in the spine, and each port's
buffer (a BUFx6f) drove up to about 160 um of wire to its pin. The ports read
up to 411 ps of slew at SS into the SDC's 10 fF. From top run 12 on, the
placement repair stage (``flow/nae_tile/repair.tcl``) gives each of the nine
ports a tie cell of its own beside its pin and moves the port's buffer next
to it. In top run 15 they read at most 68.2 ps at SS
(``runs/nae_tile/port_slew.txt``).

AXI4 read port
~~~~~~~~~~~~~~

The read master drives only the AR and R signals listed in the NAE tile
interface. The other AR fields are constant and are tied at the
interconnect's slave port for this tile:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - field
     - value
     - meaning
   * - ARID
     - 0
     - one ID for every read
   * - ARLEN
     - 3
     - four beats
   * - ARSIZE
     - 5
     - 32 bytes per beat
   * - ARBURST
     - INCR (01)
     - incrementing burst

ARLOCK is tied to normal access. ARCACHE, ARPROT, ARQOS and ARREGION take the
system's values for an ordinary data read. The tile has no RID input, and the
interconnect's RID for this port is left unconnected. The interconnect must
accept up to 32 outstanding reads on the one ID and return their beats in
order without interleaving.

AXI4-Lite port
~~~~~~~~~~~~~~

The slave decodes a 4 KB window (12-bit addresses). It has no AWPROT or
ARPROT, and the fabric's protection signals for this port are left
unconnected. The master runs on the fabric's 400 MHz clock, whose rising
edges coincide with those of ``lite_clk`` when ``lite_phase`` is driven as
required.

Power
-----

Power is taken at TT in the ``func`` mode, with the activity of the tile
testbench's run ``test=workload``. That run is a sustained all-hit gather of
destinations with exactly 12 edges, in which every edge's features and
weight are the bitwise complement of the edge's before it (NAE tile
specification, Verification). It lasts
2,680.875 ns (2,145 cycles of ``clk``), reset and tag initialization
included, and its all-hit window runs from 763.125 to 2,561.875 ns with
1,440 hit edges in 1,440 cycles. The peak workload's power is the energy of
that window over its 1,798.75 ns, and both sign-off configurations take it
so (``[power]`` ``from_ns`` and ``to_ns``, commit 65c418e). The activity
comes from a simulation without cell delays, so glitch power is left out. The
slice's sign-off takes its activity from the same testbench run.

The table below was taken with the workload's earlier data, whose
transitions inverted every bit on only half of the window's edges (NAE tile
design review, F4). At the present data the slice takes 16.19 mW over the
window (slice run 14) against the 15.93 mW of the earlier data, and top run
21's sign-off run counts each instance with it (the window column below).

Release 1.0 took the mean over the whole run instead (the energy of the
whole run over its length, about 340.2 nJ over 2,680.875 ns for the tile).
On top run 16's final layout the window's power was taken by ``signoff run
--only power,ir --record`` and the whole run's by the same check from a
copy of the configuration without ``from_ns`` and ``to_ns``
(``--only power``, outside the project's files). In both, each slice
instance counts with its own run's window figure, 15.93 mW; the whole-run
tile figure below adds the slice's own whole-run mean instead.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - all-hit window
     - whole run
     - run
   * - tile
     - 150.91 mW (top run 16, earlier data: 147.83 mW)
     - 126.93 mW (top run 16, earlier data; release 1.0, top run 15:
       126.89 mW); not measured on top run 21
     - window top run 21 and slice run 14; whole run top run 16, slice
       runs 13 and 12
   * - eight slice instances
     - 129.52 mW (8 x 16.19)
     - 107.93 mW (8 x 13.49)
     - window slice run 14; whole run slice runs 13 and 12
   * - top's own cells (internal 9.78, switching 11.40, leakage 0.22 mW in
       the window, clock 3.77 mW of it; whole run of top run 16: 8.81, 9.99
       and 0.20 mW)
     - 21.39 mW (top run 16: 20.38 mW)
     - 19.00 mW (top run 16; top run 15: 18.96 mW)
     - window top run 21; whole run top run 16
   * - slice (internal 5.41, switching 4.31, leakage 0.02 mW in the window,
       clock 1.85 mW of it)
     - 15.93 mW
     - 13.49 mW
     - slice runs 13 and 12
   * - SRAMs of one slice, with their read-data nets
     - 6.57 mW
     - 6.57 mW
     - slice runs 13 and 12

Bumps
~~~~~

The bumps lie on a 50 um grid from (25 um, 25 um) at the die's lower left
corner. Column ``i`` is at ``x = 25 + 50i`` um (i = 0 to 10) and row ``j`` at
``y = 25 + 50j`` um (j = 0 to 6). A bump is VDD where ``i + j`` is even and
VSS elsewhere, so the corner bump at (25 um, 25 um) is VDD, and the tile has
39 VDD and 38 VSS bumps. Each bump has a 16 um square pad centred on its grid
point, which lands on an M9 strap of its net, 4.8 um east of the centre for
VDD and 4.8 um west for VSS.

A row at y = 375 um would put its pads 0.68 um beyond the north edge of the
382.32 um die, so the tile has no bump there. The IR analyses feed each bump
at three points of its strap (y - 6, y and y + 6 um), 117 points for VDD and
114 for VSS, as listed under ``[power]`` in the top's sign-off configuration.
The chip's bump map must place the tile's bumps exactly so, or the IR figures
below do not hold.

IR drop
~~~~~~~

The limit is 3% of the 0.7 V supply per rail at 1.25 times the workload's
power. The top takes 2.25% of it (bumps to the slice pins) and a slice 0.75%
(its pins to its cells). Static drop is linear in current, so sign-off checks
1.8% and 0.6% at the workload's power (NAE tile specification, IR drop).

At the window's power, sign-off reads 1.598% on VSS (11.2 mV at the pins of
``u_slice3``) and 1.384% on VDD (9.69 mV at ``u_slice2``) in the top (top
run 21's whole run; top run 16 at the earlier data read 1.574% and 1.362%;
release 1.0, top run 15, read 1.34% and 1.16% at the whole run's mean). The slice fed at its 27 M6 pin shapes a
rail reads 0.535% on VSS and 0.470% on VDD at the present data (slice run
14), the same as at the earlier data (slice run 13) and at the whole run's
mean (slice run 12), because the worst node of both rails is
the SRAM clock buffer ``sram_clock_buffer_0``, whose current does not change
in the window.

``make check-ir`` (``scripts/ir_instances.py``) adds, for each instance and
rail at 1.25 times the workload's power, the top's drop at the instance's
pins to the slice's own worst drop, 0.587% on VDD and 0.668% on VSS. It read
the final databases of top run 21 and slice run 14, at 1.25 times the
window's power of the present data, and wrote ``runs/nae_tile/ir_instances.txt`` and the drop
map (one report an instance and rail under ``build/checks/ir/reports``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - instance
     - VDD top
     - VDD total
     - VSS top
     - VSS total
   * - ``u_slice0``
     - 1.604%
     - 2.191%
     - 1.610%
     - 2.278%
   * - ``u_slice1``
     - 1.654%
     - 2.241%
     - 1.751%
     - 2.419%
   * - ``u_slice2``
     - 1.767%
     - 2.354%
     - 1.813%
     - 2.481%
   * - ``u_slice3``
     - 1.743%
     - 2.330%
     - 2.101%
     - 2.770%
   * - ``u_slice4``
     - 1.458%
     - 2.045%
     - 1.387%
     - 2.055%
   * - ``u_slice5``
     - 1.457%
     - 2.044%
     - 1.636%
     - 2.304%
   * - ``u_slice6``
     - 1.618%
     - 2.205%
     - 1.659%
     - 2.327%
   * - ``u_slice7``
     - 1.576%
     - 2.163%
     - 1.922%
     - 2.590%

Every instance and rail passes. The worst is ``u_slice3`` on VSS, 2.770%
against 3% (19.39 mV), with the top's share 2.101% of 2.25% (top run 16 at
the earlier data: 2.737%; release 1.0 at the whole run's mean: 2.425%). The
top's own cells drop at most 1.173% on VDD and 1.671% on VSS.
Fed at one bump a rail (``make check-ir-fault``) the check fails on 34
items, as it must (top runs 8 and 9).

Estimates
---------

The kit gives the SRAMs a typical Liberty view only. The same view stands in
at SS, TT and FF, and the slice's SDCs derate the SRAM cells by 10% (0.90
early, 1.10 late) in place of the 5% of the other cells. These figures rest on
that view and are estimates:

- the timing of every slice path that starts or ends at an SRAM pin, in the
  sign-off of slice run 12 (+62.8 ps setup at SS, +8.2 ps hold at FF for the
  slice as a whole) and in the flat timing of top run 15 (``make
  check-flat``)
- the SRAM power. The run-time copies of the views (``make slice-views``)
  have no power groups, and each SRAM counts the specification's 1.2 mW
  (``fakeram_256x128``) or 0.7 mW (``fakeram_256x64``) at full access rate.
  The slice's 16.19 mW, the tile's 150.91 mW and every IR drop figure above
  are therefore estimates.

Every slice port is registered, so the Liberty views of both levels contain
no arc through an SRAM, and the port budgets do not rest on the SRAM views.
The chain lengths and the masked-flop list are structural and do not depend
on them either.

Open items
----------

- The clean run misses its 6-hour target: one pass with release 1.0's
  scripts takes about 7.7 hours on 15 cores (``runs/new_user.rst``).
- Clock balance across the levels: on top run 21 ``u_slice3``'s mean
  register arrival stands 63.6 ps and ``u_slice7``'s 63.3 ps before the
  top's mean at SS, over the 62.5 ps that ``make check-targets`` allows (release
  1.0, top run 15: 53.4 ps). The tree stage had balanced the slice pins
  against a fixed 270 ps for the slice's own tree, where the slice's views
  give 205.1 ps at the midpoint of early and late arrival (221.9 ps late).
  The tree stage now takes the measured figure, and a stage after the ECO
  round holds each slice within 40 ps at SS by the flavour of the buffers
  ahead of its pin; no finished layout has both yet. Port budgets count from
  the top's mean, as sign-off reads them; the ECO round holds the input
  paths to the flat mean as well (NAE tile design review, L8), and a gated
  branch that the tree leaves early is delayed there too (L7).
- Hold at FF is +9.6 ps in top run 21's sign-off (release 1.0: +5.9 ps).
  Hold margins of this size move with the top's detailed route, which
  differs from one machine to another at the same thread count: a
  clean-checkout run of 505d464 on another machine read +3.7 ps at FF in
  sign-off and +2.7 ps read flat at SS (NAE tile design review, H4).
  ``make eco-gap`` measures where the ECO round's view and the final
  extraction part; it has not run on a layout of the current RTL.
- Release 1.0's top Liberty views carry no arc for the 106 AXI4-Lite ports,
  ``lite_rst_n``, ``scan_en``, ``scan_mode`` or the seven constant
  ``m_axi_araddr`` bits (top run 15), and no view models the ``shift`` mode.
  The views of ``flow/views`` carry them (Timing views) but have not yet
  been written from a final top layout, so with release 1.0 the AXI4-Lite
  port must be timed at chip level on the netlist, SPEF and resolved SDC.
  The sign-off runs did not read the top's LEF or Liberty views.
- The slice's hand-off Liberty views, which the top's build and sign-off
  read, carry underated checks and the latest clock-to-output alone. Against
  the final netlist their hold checks are 14.5 to 33 ps lower and their
  clock-to-output up to 53 ps later than the earliest (Timing views), so the
  top's own sign-off reads hold at the slice pins optimistically by up to
  that much. ``make check-flat`` times the tile flat, without the views,
  and passes.
- In test mode 2,672 scan flops capture an unknown value behind the disabled
  SRAMs and must be masked by the pattern generator (see Masked flops).
- The SRAMs are typical-only and have no layout (see Estimates and Views).
- The slice's SRAM power reads 6.57 mW at the workload against the
  specification's 6.2 mW: each macro's own power is exactly its specified
  figure, and the 0.37 mW over it is the switching of the nets that the
  macros' read data drives, which the power report books to the macros (NAE
  tile design review, L3).
- Release 1.0's power and IR figures are means over the whole workload run,
  reset and tag initialization included. Both sign-off configurations now
  take the all-hit window; the figures under Power and IR drop are of that
  window (slice run 14, top run 21).
- The top's own repeaters (scan enable tree, register and lite clock roots)
  and the ECO round's buffers are named as the nets they drive. The ECO round
  and the final stage rename them, but the stages that create them do not
  yet name them apart.
- Synthesis gives the top 32,398 cells of its own against the requirements'
  estimate of 17,000, within the locked ceiling of 34,000, and the tile
  held 295,633 instances as placed against about 209,000 in release 1.0
  (``make tile-size``, top run 15). Top run 21 places 70,216 cells of the
  top's own against 63,087, about 302,800 instances in the tile; ``make
  tile-size`` was not run on it.
- Surviving mutants, none of which changes what the ports show: the reset of
  the slice's ``s2_valid`` (cleared by the pipeline within two cycles of
  reset, against the minimum of 8), the lite slave's hold of write data
  (never read again after the register file takes it) and its RRESP while
  RVALID is low (undefined by the interface).
- The SDC sets no clock-path slew limit. Sign-off's ``clocks`` check measures
  clock-pin slew against 60 ps at TT.
