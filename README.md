# NAE tile

The NAE tile is the sparse neighbor aggregation tile of a graph-inference
accelerator. It takes one edge per cycle, looks the source vertex up in a
1,024-vertex cache held in eight `nae_slice` partitions, multiplies the
vertex's 128 INT8 features by the edge weight and adds them into the
destination's row. A missing vertex is fetched over a 256-bit AXI4 read port
and its edges are replayed. Results leave as 12 beats of 256 bits. The tile is
built in ASAP7 for 800 MHz (1.25 ns at SS) with 48 SRAMs in two levels: the
partition `nae_slice`, placed eight times, and the top `nae_tile`.

![top layout](runs/nae_tile/routed.png)

The current RTL (commit 7268433, with the peak workload's data of commit
c126bfe) is **not signed off**:

- Slice: slice run 14 (layout of commit a1a8c55) gives `SIGNOFF PASS` in its
  release run (`signoff run --release`, 29 checks, nothing open).
- Top: the last finished layout is top run 21 (the layout above, of commit
  fa0de09, on slice run 14). Its whole sign-off run gives `SIGNOFF PASS`, 29
  checks (`runs/nae_tile/run21.rst`), and the project's own checks pass on
  it except the clock balance across the levels (`make check-targets`:
  `u_slice3` 63.6 ps and `u_slice7` 63.3 ps from the top's mean at SS, limit
  62.5 ps), which stands in `signoff/pending`. Its release run, the hand-off
  checks, `make handoff` and `make tile-size` were not run on it.
- The flow now holds the slices' clock to the top's registers after the last
  stage that moves a clock arrival (`make tile-slice-balance`). No finished
  layout includes that stage yet; see Status.

Release 1.0 (commit 505d464, the RTL before commit 7268433) is the last
release signed off at both levels: one `make signoff NUM_CORES=14
RELEASE=1` in a fresh clone (top run 15, slice run 12) gave `SIGNOFF PASS` in
the release runs of both levels and the project's own checks passed on the
same layout. Its hand-off manifest is `runs/handoff_manifest.txt`
(`runs/nae_tile/run15.rst`, `runs/nae_slice/signoff.rst`). The hand-off has
standalone SDC files and timing views of both modes that an integrator's
tools can read, each with a check of its own (NAE tile integration notes,
Timing views and Constraints).

## Targets and measured results

Figures name the run that gave them (`runs/LEVEL/runs.csv`, `runs/signoff.csv`)
and the commit of the scripts and RTL that ran. Paths through the SRAMs rest
on the fakeram macros' typical-only Liberty and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| whole sign-off, slice | `SIGNOFF PASS` | release run `SIGNOFF PASS`, 29 checks (lock included), nothing open, with the twelve bench runs, after a whole run with `--record` (28 checks), at the peak workload's new data (slice run 13: release run `SIGNOFF PASS`, 28 checks, nothing open, at the earlier data; release 1.0: slice run 12, at the whole run's power) | slice run 14, layout from a1a8c55, release run at 003ad89 (`runs/signoff.csv`, `runs/nae_slice/signoff.rst`) |
| whole sign-off, top | `SIGNOFF PASS` | whole run with `--record` `SIGNOFF PASS`, 29 checks (slack, electrical, clocks, DRC, LVS, routing, equivalence, gate simulation, power, IR and levels among them), nothing open; release run not run on this layout (release 1.0: top run 15's release run `SIGNOFF PASS`, 29 checks) | top run 21, fa0de09 (`runs/nae_tile/run21.rst`) |
| setup at SS with 5% OCV, slice | slack >= 0 | +62.8 ps, TNS 0, extracted | slice run 11 |
| hold at SS and FF, slice | slack >= 0 | +8.2 ps (FF), +24.4 ps (SS) | slice run 11 |
| setup at SS, top, functional | slack >= 0 | +8.8 ps (sign-off, `u_serializer/high_enable[0]` into `res_data[154]`), +173.7 ps at TT, +250.8 ps at FF; output setup at `res_data[154]` +83.5 ps; interface table of release 1.0 at least +73.4 ps (`runs/nae_tile/interfaces.txt`, top run 15, not run on top run 21) | top run 21, fa0de09 |
| setup, top, shift | slack >= 0 | +972.1 ps (sign-off, SS) | top run 21, fa0de09 |
| hold, top | slack >= 0 | functional +22.8 ps (SS), +25.2 ps (TT), +10.3 ps (FF); shift +40.0 ps (SS), +22.1 ps (TT), +9.6 ps (FF) (sign-off) | top run 21, fa0de09 |
| global route, top | no overflow | 0 overflows, 21.40% of M2 to M7 in use (`runs/nae_tile/congestion.png`); detailed route 0 violations in nine passes, and the ECO round's reroute 0 violations in nine | top run 18, b2ed2ee; reroute top run 20 (the route of top run 21) |
| slew, top | at most 320 ps | no pin over at any corner; worst 311.2 ps at SS (`u_serializer/wire2997/A`) (sign-off `electrical`); output pins at most 68.2 ps in release 1.0 (`runs/nae_tile/port_slew.txt`, top run 15, not run on top run 21) | top run 21, fa0de09 |
| DRC and LVS, top | no class beyond a stock block's | `drc` and `lvs` pass | top run 21, fa0de09 |
| port budgets (edge 560 ps, AXI4 read 625, result 500, pass-through 500, AXI4-Lite 1,250) | in the SDC against the mean clock arrival | `sdc`, `constrained`, `exceptions` and `clocks` pass; port registers within 58.2 ps of the mean at SS, 53.6 ps at TT and 57.4 ps at FF (limit 62.5 ps), with the lite clock divider and the core reset synchronizer's output stage listed as registers clocked apart | top run 21, fa0de09 |
| starting utilization of a partition | 52% | 52.01% (cells and SRAMs over the core, `make check-targets`) | slice run 3 onwards |
| SLVT share | at most 32% of cells | slice 0.45%, top 15.23% (10,693 of 70,216 cells; final layouts, `make check-targets`) | slice run 12, top run 21 |
| static IR drop, slice | 0.6% at the peak workload's power | VDD 0.470%, VSS 0.535% at the window's power (sign-off `ir`); the worst node of both rails is the SRAM clock buffer, so the drop moved neither from the whole run's mean nor with the new data | slice run 14 |
| static IR drop per slice instance at 1.25 x peak | 3% per rail, the top's drop at each instance's pins plus the slice's own | at 1.25 times the window's power: worst `u_slice3` VSS 2.770% (top part 2.101% of 2.25%, slice part 0.668% of 0.75%); every instance and rail passes; the top's own cells 1.173% (VDD) and 1.671% (VSS) (`runs/nae_tile/ir_instances.txt`; top run 16 at the earlier data: 2.737%; release 1.0 at the whole run's mean: 2.425%) | `make check-ir-record`, top run 21, slice run 14 |
| static IR drop, top, and power at the workload | 1.8% | at the window's power: VSS 1.598% (11.2 mV at `u_slice3`), VDD 1.384% (9.69 mV at `u_slice2`) with the bumps as sources; 150.91 mW (top run 16, before commit 7268433: 147.83 mW; release 1.0: VSS 1.34%, VDD 1.16%, 126.89 mW, whole-run means) (sign-off `ir`, `power`) | top run 21, fa0de09 |
| flat timing across the hierarchy | slack >= 0 | func SS setup +8.8 ps, hold +20.9 ps; func FF hold +8.2 ps; shift SS setup +972.1 ps, hold +21.6 ps; shift FF hold +8.2 ps (`make check-flat`) | top run 21, fa0de09 |
| clock-pin slew, slice | at most 60 ps at TT | passes sign-off `clocks` | slice run 11 |
| DRC and LVS, slice | no class beyond a stock block's | `drc` and `lvs` pass | slice run 11 |
| clock balance across the levels | slices' flops with the top's | **missed**: at SS `u_slice3`'s mean flop arrival stands 63.6 ps and `u_slice7`'s 63.3 ps from the top's (limit 62.5 ps; the other six and every slice at FF pass, FF at most 35.9 ps); `make check-targets` fails (release 1.0, top run 15: 53.4 ps and 28.5 ps); listed in `signoff/pending` | top run 21 |
| hit throughput (peak workload) | 1000 hit edges per 1000 cycles | 1000 | bench `test=workload` |
| hit path to accumulation | at most 11 cycles | 9 cycles by construction, first result beat 12 edges after a lone hit (asserted) | bench |
| merge-or-allocate | one cycle, covering the previous cycle's allocation | one cycle at M, exactly one read per source asserted | bench `test=protocol`, `test=deep` |
| cells, slice | about 24,000 | 21,361 synthesized | slice run 11 |
| cells, top's own | 32,398 (the specification, Top size; first planned at about 17,000) | 32,398 synthesized, 8,775 of them flops (ceiling 34,000); 63,087 cells and 15,098 taps and end caps as placed | top run 8 (sign-off `size`), top run 15 (`make tile-size`) |
| instances, whole tile | about 209,000 and 48 SRAMs as placed | 295,633 as placed: the top's 78,185 cells, taps and end caps, eight slices of 27,181 and 48 SRAMs, fill left out (203,286 cells after synthesis); 1.41 times the plan, listed under Status | top run 15, slice run 12 (`make tile-size`) |
| mutants (tile, all and control) | 85% and 70% | 29 of 30, 20 of 20 (96.7% and 100%) with the twelve bench runs | `signoff run --only ...mutants` at 104b36e (release 1.0: 29 of 30, 19 of 20) |
| mutants (slice) | 85% and 70% | 29 of 30, 20 of 20 with the tile bench and the slice bench; 26 of 30 (86.7%) and 20 of 20 by the tile bench alone, which is what a release judges | `signoff run --only ...mutants` at 104b36e; slice run 14's whole run |
| line and branch coverage | 90% | slice 100% and 100%; tile 99.5% of lines (837 of 841) and of branches (370 of 372): the lite slave's return to idle from an address state, reached only by a master that withdraws its valid against AXI4 (NAE tile specification, RTL freeze) | `signoff run --only ...coverage` at 104b36e |
| scan shift through every chain | all chains | slice: two chains of 1,299 flops pass (`make check-scan-slice`); top: all 20 chains (29,556 flops with the slices') shift and capture on the final netlist, in the order of the chain view; the 384 start-dependent captured bits all on the masked-flop list (`make check-scan-tile`) | slice run 14, top run 21 |
| four-state reset simulation | no control output unknown after reset | 11 tile outputs and the slice's outputs known after the minimum resets | `make check-reset-x`, CI |
| slice power at the peak workload | | 16.19 mW over the all-hit window at the new data (internal 5.42, switching 4.54, leakage 0.02 mW, clock 1.85 mW of them, macros 6.60 mW); the earlier data gave 15.93 mW (13.49 mW over the whole run). The macros' figure is the SRAMs' own 6.2 mW as specified and the switching on the nets their read data drives, which the report books to the macros (NAE tile design review, L3) | slice run 14 |

## Status

RTL freeze was at commit f0c41d9, and the RTL has changed once since, at
commit 7268433 (NAE tile specification, RTL freeze; design review, F1 to F3).
The slice outline is 130.848 x 145.26 um and the tile outline 569.7 x
382.32 um.

Closed: the specification and its review table, both Murphi models, the RTL
at full size, the testbench with its twelve runs, mutants and coverage at
both levels (in CI), the four-state reset simulation (in CI), both levels
from RTL to GDS through `make` alone with their hand-off views; release 1.0
(the RTL before commit 7268433) signed off at both levels from a clean
checkout with its hand-off set and manifest, whose two checks are seen to
fail on bad inputs (`make handoff-fault`, in CI); for the current RTL, the
slice's release run (slice run 14).

Open (`signoff/pending` lists the first), with the weaknesses that stay
listed (records in `runs/nae_tile/`):

- Clock balance across the levels. On top run 21 `make check-targets` fails
  at SS: `u_slice3` 63.6 ps and `u_slice7` 63.3 ps from the top's mean
  (limit 62.5 ps). Cause, measured on the tree stage's database of one
  placement (estimates, each register at the midpoint of its early and
  late arrival at SS): the tree stage balanced the slice pins against a
  fixed 270 ps for the slice's own tree, where the slice's views give a
  mean of 205.1 ps (221.9 ps late), which put the slices 36 to 59 ps before
  the top's mean already there; with the measured figure the same stage
  gives +9.6 to -12.1 ps after the post-tree repair. The east slices
  (`u_slice2`, `3`, `6`, `7`) stand about 21 ps before the west ones, since
  their pins are nearer the H-tree's centre. A new stage after the ECO round
  and the clock gate stage (`make tile-slice-balance`) holds each slice
  within 40 ps at SS by the threshold flavour of the buffers ahead of its
  pin, and checks the limit, setup and hold at FF, TT and in shift mode. No
  finished layout includes either change yet (top run 22, below).
- Top run 22, the layout with both changes, was started from synthesis on a
  new machine with an empty build folder; see `runs/nae_tile/run22.rst` for
  how far it went. Until it finishes, top run 21 (commit fa0de09) is the
  last finished layout of the current RTL: whole sign-off run `SIGNOFF
  PASS`, project's checks passing except the clock balance. On top run 21
  the top's release run, `make handoff` with its view and SDC checks
  (`make views-check-tile`, `make handoff-sdc-check`), the interface and
  output slew tables, `make tile-size` and `make eco-gap` were not run.
- Instances: 295,633 as placed against the requirements' about 209,000
  (1.41 times; `make tile-size` on top run 15 and slice run 12): the top
  synthesizes to 32,398 cells against the 17,000 first planned (NAE tile
  specification, Top size), and hold buffers and taps add the rest. Top run
  21 counts 70,216 placed cells of the top's own in sign-off against top
  run 15's 63,087, about 302,800 instances in the tile (about 1.45 times);
  `make tile-size` was not run on it.
- Top run 21's margins are thin: setup +8.8 ps at SS, port registers 4.3 ps
  inside the 62.5 ps window at SS and 5.1 ps at FF, clock-pin slew 0.5 ps
  under 60 ps at TT, hold +9.6 ps at FF. Hold margins of this size move with
  the top's detailed route, which differs from one machine to another at
  the same thread count (NAE tile design review, H4).
- The ECO round's slow session reads clock arrivals as late arrivals alone,
  without on-chip variation, and a split clock net on placement estimates;
  the clock gate stage, which measures as sign-off does, can move a gate's
  registers earlier only by its cell's flavour, and the serializer's output
  gate already stands in SLVT. The round's estimate of the nets that its
  slow-corner edits change was not compared with the final extraction
  (`make eco-gap` not run on a layout of the current RTL), and the hold
  buffers' own short nets are timed without parasitics in its fast-corner
  session.
- The clean run misses its 6-hour target: one pass takes about 7.7 hours on
  15 cores (release 1.0's scripts: the slice 35 minutes, the top's stages to
  the detailed route 3 hours 20 minutes, the ECO round 85 minutes, the final
  stage and views 10 minutes, the top's sign-off run 95 minutes, the
  project's checks 37 minutes).
- The tree stage leaves a gated branch early when its registers stand far
  from the rest of the tree; the ECO round delays such a gate (design
  review, L7) and reads input hold against the tile's flat mean as well
  (L8).
- The hold stage at FF alone (`make tile-hold`) can stop short of its
  15 ps margin (RSZ-0064); the ECO round mends what is left.
- `runs/signoff.csv` holds the slice's figures of slice run 14 and the top's
  of top run 21 (whole runs with `--record`). The lock check is not
  applicable in a clone outside the project's own folder; `signoff lock`
  passes in the project.
- Mutants that survive, none of which changes what the ports show: the
  reset of the slice's `s2_valid` (cleared by the pipeline within a reset of
  two cycles, against the minimum of 8) and the lite slave's hold of write
  data (never read again after the register file takes it). By the tile
  bench alone, as a release judges, three more slice mutants survive: a
  FILL_WRITE that writes although its tag is valid (never the case by the
  specification) and two mutants of `hit_way` bit 1, which the top reads
  only to compare the slices with each other. The slice then meets its 85%
  bar with no mutant to spare.
- Timing views: release 1.0's top Liberty views carry no arc at 118 of
  their 1,834 pins and model no shift mode. The views of `flow/views` carry
  every functional port and both modes and pass their check on the slice
  (slice run 13); on top run 16's final layout (the RTL before commit
  7268433) 6 of 43,836 arcs miss, the earliest clock-to-output of five
  `s_axil_*` outputs at SS in functional mode (2.9 to 3.2 ps against
  2.9 ps, `runs/nae_tile/views_check.txt`), cause not found. `make handoff`
  runs that check, so it fails until they pass.
- The slice's hand-off Liberty views, which the top's build and sign-off
  read, carry underated checks and only the latest clock-to-output, so the
  top's sign-off reads hold at the slice pins optimistically (`make
  views-check-slice`, integration notes, Timing views). Flat timing does
  not read the views.
- The hand-off SDC's check passes on slice run 13
  (`runs/nae_slice/handoff_sdc.txt`) and on top run 16's final layout
  (`runs/nae_tile/handoff_sdc.txt`), which is not signed off.
- The tile held 34,091 hold buffers in release 1.0 (15,115 at the top,
  6,004 of them from the shift hold stage).
- In test mode, 2,672 of the 29,552 scan flops capture a value that an SRAM
  output reaches while `scan_mode` holds the SRAMs disabled (the list that
  `make scan-masked-flops` writes from the netlists, for the pattern
  generator to mask; 334 in each slice).
- The SDC sets no clock-path slew limit, so no own clock-slew script is
  needed; sign-off's `clocks` check measures clock-pin slew.
- The top's own repeaters (scan enable tree, register and lite clock roots)
  and the ECO round's clock buffers are named as the nets they drive; the
  ECO round and the final stage rename them, but the stages that create them
  do not yet name them apart.
- The SRAMs have a typical-only view and no layout, so every figure through
  an SRAM, the SRAM power and every IR figure are estimates.
- `flow/scripts/eco.tcl`, a timing ECO of a routed database of either
  level, is in no build or CI target and no layout of record uses it; it ran
  by hand, on a copy of the routed slice of slice run 11 and on the routed
  top of the run that `runs/nae_tile/routing.rst` records, in the version of
  commit f1d3c3b, its last change (`runs/nae_slice/routing.rst`).

## Using the repository

Tools: the installed OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with pytest, rumur
for the protocol models, Icarus Verilog for the four-state reset simulation, and the machine's `signoff` command, which is the
project's sign-off and which the project needs: only its `SIGNOFF PASS`
counts as signed off. The EDA tools come with the machine, and `.ci/run` installs
the Debian and PyPI packages.

| command | what it does |
|---|---|
| `make test` | the CI checks: reference model tests, the four-state reset simulation with its fault case, the hand-off manifest's fault cases (`make handoff-fault`), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with its floorplan, scan and constraint checks, `signoff run --early` on both levels, and the fault cases of the standalone SDC's check and of the views' check on the placed slice (`make handoff-sdc-fault views-fault`) |
| `make sim` | every bench run in Verilator, outside the sign-off command |
| `make model` | both Murphi models (about three minutes, outside CI) |
| `make slice-placed`, `make tile-placed` | a level through detailed placement; each stage's database is saved in `build/LEVEL/` and is redone only when the content of its inputs changes |
| `make slice-gds slice-handoff`, `make tile-gds tile-handoff` | a level through routing (at the top, a hold stage at FF alone after global route, `make tile-hold`, and one ECO round on the extracted route, `make tile-eco`, then a clock gate whose port registers stand over 50 ps after the mean at SS takes a faster threshold flavour of its cell, `make tile-clock-vt`, and the buffers ahead of the slice pins take the flavours that hold each slice's mean register arrival within 40 ps of the top's at SS, checked at FF, TT and in shift mode, `make tile-slice-balance`), fill, extraction and GDS, and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make tile-levels-look LOOK_DB=... LOOK_CORNER=SS` | each slice instance's mean register arrival against the top's on the database of any stage (placement estimates, or `LOOK_SPEF`), as `make tile-slice-balance` reads it, without swaps |
| `make tile-eco-report` | the top after the ECO round timed in one mode and corner a session on its own extraction: a quick look ahead of the sign-off run, not a sign-off |
| `make handoff HANDOFF_RUN=...` | collects both levels' hand-off set (databases, GDS, LEF, Liberty and SPEF per corner, netlists, standalone SDC per mode and corner, scan order views, masked flops) under `build/handoff/`, times the standalone SDC from the set alone against sign-off (`make handoff-sdc-check`), and writes its manifest (size, SHA-256, commit, run, the verdicts of the reports in `HANDOFF_REPORTS`); release 1.0's is `runs/handoff_manifest.txt` |
| `make slice-sdc`, `make tile-sdc` | each level's SDC resolved on its final database and SPEF, one file a mode and corner, with no `source` line (NAE tile integration notes, Constraints) |
| `make views-slice`, `make views-tile`, `make views-check` | Liberty views of each level per mode and corner with early views, and their comparison with the final netlist and SPEF at every pin (integration notes, Timing views) |
| `make eco-gap` | hold at FF in the ECO round's view of the final layout against the final extraction, and the round's flat-mean estimate against `make check-flat` (`runs/nae_tile/eco_gap.txt`) |
| `make tile-size`, `make tile-interfaces`, `make tile-port-slew` | the top's cells by unit and the tile's instances as placed; the worst in-tile delay of each interface at SS; the slew at every output pin at SS (`runs/nae_tile/interfaces.txt`, `port_slew.txt`) |
| `make tile-scan-view`, `make scan-masked-flops` | the tile's 20-chain order view from the stitching stages' lists, and the flops that capture an unknown value in test mode |
| `make slice-congestion`, `make tile-congestion`, `make layout-images` | the routing demand map of each level's global route and the pictures of both routed layouts, under `runs/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the slice (beside the top's build) and then on the top, and the project's own checks; about 7.7 hours on 15 cores, outside CI; `RECORD=1` has both sign-off runs write their figures to `runs/signoff.csv`, and `RELEASE=1` makes both of them release runs (`signoff run --release`), which compare their figures with `runs/signoff.csv` |
| `make check-all` | flat timing across the hierarchy, IR drop per slice instance at 1.25 times the workload's power against the bump map, and the targets that the command does not measure (from the whole sign-off runs in `build/signoff/`) |
| `make check-scan`, `make check-reset-x` | scan shift simulation through every chain of the final netlists, and the four-state reset simulation of the RTL in Icarus |

`build/` is made by the flow; nothing under it is committed. Each stage of
both levels runs at a fixed thread count (set in `flow/nae_slice/slice.mk`
and `flow/nae_tile/tile.mk`, whatever `NUM_CORES` says), since the tools give
the same result only at the same count. At that count the slice repeats bit
for bit on another machine (slice run 13), and the top repeats through the
global route. The top's detailed route does not: on another machine it
can take another number of passes and vias, and its hold margins move by a
few picoseconds with it (NAE tile design review, H4). Each stage's elapsed time and peak
memory go to `build/LEVEL/logs/stage_times.txt`, and each part of `make
signoff` to `build/signoff_times.txt`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers hold the kit's SRAMs, clock gates, synchronizers, divider and clock mux |
| `tb/`, `tests/` | the tile testbench, the project's simulation models of the kit macros and cells, the reference model's tests and the generated vectors (`tests/cases/`, written by `tests/gen_cases.py`) |
| `model/` | the edge-level reference model and the two Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages for each level |
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits and the design descriptions |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the review table |
| `runs/` | the table of runs, run records, worst paths and layout pictures |
