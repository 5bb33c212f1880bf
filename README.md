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

The design is **not signed off**. The slice passes its whole sign-off run
(`SIGNOFF PASS`, `runs/nae_slice/signoff.rst`). The top is routed to GDS on
the routed slice's hand-off views and patched by an ECO on its extracted
wires (the layout above, top run 10). Its whole sign-off run reads
`SIGNOFF OPEN`: setup, clocks, DRC, LVS, power and IR pass, and hold misses
by 0.7 ps on one endpoint at FF and the slew limit on seven pins at SS
(`runs/nae_tile/run10.rst`); these stand in `signoff/pending` and below.

## Targets and measured results

Figures name the run that gave them (`runs/LEVEL/runs.csv`, `runs/signoff.csv`)
and the commit of the scripts and RTL that ran. Paths through the SRAMs rest
on the fakeram macros' typical-only Liberty and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| whole sign-off, slice | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks pass; rebuilt from the checkout on a new machine, 28 pass with the same figures | slice run 11, 50f5928 and 6cff8c1 (`runs/signoff.csv`, `runs/nae_slice/signoff.rst`) |
| whole sign-off, top | `SIGNOFF PASS` | `SIGNOFF OPEN` (not signed off), 27 checks pass (DRC, LVS, routing, equivalence, gate simulation, clocks, power, IR among them); `slack` open on hold (-0.7 ps at FF on one endpoint, functional and shift), `electrical` open (7 slew pins at SS); run 9 read `SIGNOFF FAIL` with hold -14.5 ps and 6 slew pins | top run 10, c7dd328 (`runs/nae_tile/run10.rst`) |
| setup at SS with 5% OCV, slice | slack >= 0 | +62.8 ps, TNS 0, extracted | slice run 11 |
| hold at SS and FF, slice | slack >= 0 | +8.2 ps (FF), +24.4 ps (SS) | slice run 11 |
| setup at SS, top, functional | slack >= 0 | +3.5 ps (sign-off, extracted; +12.5 ps in run 9 before the ECO's reroute) (`runs/nae_tile/signoff_paths.txt`); +32.5 ps at global route of run 9 | top run 10, c7dd328 |
| setup, top, shift | slack >= 0 | +1,205 ps (sign-off, SS) | top run 10, c7dd328 |
| hold, top | slack >= 0 | functional +9.1 ps (SS), +4.0 ps (TT), -0.7 ps (FF, 1 endpoint: a scan input in the park buffer); shift the same figures (the lite-to-core chain links of run 9 pass) (sign-off) | top run 10, c7dd328 |
| global route, top | no overflow | 0 overflows, 20.94% of M2 to M7 in use (`runs/nae_tile/congestion.png`, run 9); the ECO's new global route 0 overflows, 21.12%; detailed route 0 violations in eight passes | top runs 9 and 10 |
| slew, top | at most 320 ps | 7 pins over at SS (2 at TT and FF), all in the serializer, up to 438 ps, after the ECO's reroute; the clock mux's test input and the constant outputs of run 9 pass (sign-off `electrical`) | top run 10, c7dd328 |
| DRC and LVS, top | no class beyond a stock block's | `drc` and `lvs` pass | top run 10, c7dd328 |
| port budgets (edge 560 ps, AXI4 read 625, result 500, pass-through 500, AXI4-Lite 1,250) | in the SDC against the mean clock arrival | `sdc`, `constrained`, `exceptions` and `clocks` pass in the top's whole run; port skew 37.8 ps at most at SS (limit 62.5 ps), with the lite clock divider and the core reset synchronizer's output stage listed as registers clocked apart, both clocked ahead of the mean by the clock-tree stage on purpose | top run 10, c7dd328 |
| starting utilization of a partition | 52% | 52.01% (cells and SRAMs over the core, `make check-targets`) | slice run 3 onwards |
| SLVT share | at most 32% of cells | slice 0.45%, top 17.82% (10,680 of 59,946 cells; final layouts, `make check-targets`) | slice run 11, top run 10 |
| static IR drop, slice | 0.6% at workload power | VDD 0.47%, VSS 0.535% (sign-off `ir`) | slice run 11 |
| static IR drop per slice instance at 1.25 x peak | 3% per rail, the top's drop at each instance's pins plus the slice's own | worst `u_slice3` VSS 2.416% (top part 1.747% of 2.25%, slice part 0.669% of 0.75%); every instance and rail passes (`runs/nae_tile/ir_instances.txt`) | `make check-ir`, top run 10, slice run 11 |
| static IR drop, top, and power at the workload | | 1.33% (9.30 mV, VSS at `u_slice3`) with the bumps as sources; 126.60 mW (sign-off `ir`, `power`) | top run 10 |
| flat timing across the hierarchy | slack >= 0 | func SS setup +3.5 ps, hold +9.1 ps; func FF hold -0.7 ps (1 endpoint); shift SS setup +1,205 ps, hold +9.1 ps; shift FF hold -0.7 ps (1) (`make check-flat`) | top run 10 |
| clock-pin slew, slice | at most 60 ps at TT | passes sign-off `clocks` | slice run 11 |
| DRC and LVS, slice | no class beyond a stock block's | `drc` and `lvs` pass | slice run 11 |
| clock balance across the levels | slices' flops with the top's | each slice's mean flop arrival within 26.4 ps of the top's at SS and 12.6 ps at FF (limit 62.5 ps); lite flops 0.628 ns against the core's mean of 0.567 ns at SS (`make check-targets`) | top run 10 |
| hit throughput (peak workload) | 1000 hit edges per 1000 cycles | 1000 | bench `test=workload` |
| hit path to accumulation | at most 11 cycles | 9 cycles by construction, first result beat 12 edges after a lone hit (asserted) | bench |
| merge-or-allocate | one cycle, covering the previous cycle's allocation | one cycle at M, exactly one read per source asserted | bench `test=protocol`, `test=deep` |
| cells, slice | about 24,000 | 21,361 synthesized | slice run 11 |
| cells, top's own | about 17,000 | 32,398 synthesized, 30,111 logic cells in the final netlist (ceiling 34,000) | top run 8 (sign-off `size`) |
| instances, whole tile | about 209,000 | 190,271 cells over both levels (sign-off `all_levels_cells`, from synthesis); the top 59,946 placed cells without fillers, each slice 24,291 | top run 10, slice run 11 |
| mutants (tile, all and control) | 85% and 70% | 29 of 30, 19 of 20 | CI, 086350b |
| mutants (slice) | 85% and 70% | 29 of 30, 20 of 20 (tile bench and the slice bench) | CI, eb67af2 |
| line and branch coverage | 90% | 100% and 100% at both levels | slice run 11, CI |
| scan shift through every chain | all chains | slice: two chains of 1,299 flops pass (`make check-scan-slice`); top: all 20 chains (16 of 1,299 and 4 of 2,192 flops) shift and capture on the final netlist (`make check-scan-tile`) | slice run 11, top run 10 |
| four-state reset simulation | no control output unknown after reset | 11 tile outputs and the slice's outputs known after the minimum resets | `make check-reset-x`, CI |
| slice power at the workload | | 13.49 mW, of which 6.57 mW in the SRAMs | slice run 11 |

## Status

RTL freeze is at commit f0c41d9 (see the NAE tile specification, RTL freeze).
The slice outline is 130.848 x 145.26 um and the tile outline 569.7 x
382.32 um.

Closed: the specification and its review table, both Murphi models, the RTL
at full size (frozen), the testbench with its eleven runs, mutants and
coverage at both levels (in CI), the four-state reset simulation (in CI), the
slice from RTL to GDS with its hand-off views and a passing whole sign-off
run (rebuilt from the checkout with the same figures), the top from RTL to
GDS with its hand-off views and a whole sign-off run, and the project's own
checks (flat timing, scan shift, IR per instance, utilization, SLVT share,
clock balance across the levels), each seen to fail on its fault case.

Open, with the figures above (each also in `signoff/pending` or
`runs/nae_tile/`):

- The top (run 10) is routed, patched by the ECO stage on its extracted
  wires (`flow/nae_tile/eco.tcl`), filled and streamed to GDS, and its whole
  sign-off run reads `SIGNOFF OPEN` (`runs/nae_tile/run10.rst`): hold misses
  by 0.7 ps at FF on one scan input in the park buffer (functional and shift
  mode), and seven pins in the serializer break the 320 ps slew limit at SS
  (up to 438 ps; two at TT and FF). Setup passes (+3.5 ps at SS). The ECO
  mended what run 9 missed (the clock mux's test input, now taken from the
  register tree near the mux; the lite-to-core chain links; the constant
  outputs' buffers; the two hold paths at FF), but it routes the whole block
  again, clock wires included, and the new route cost run 9's margins: setup
  fell from +12.5 to +3.5 ps, a scan input repaired to +6.2 ps came out at
  -0.7 ps, and a serializer net's wire rose from 27.3 to 35.4 fF. An
  incremental route (the other wires kept) stopped with DRT-1231 in a trial.
  Next: a second ECO round that keeps the clock wires, buffers the
  serializer nets found by a slow-corner session, and repairs hold with a
  margin that covers the reroute.
- The ECO stage names its scan-link buffers as their nets; the final stage
  renames them (and would rename any other such instance).
- Flat timing across the hierarchy (top run 10) misses where sign-off does:
  hold -0.7 ps at FF on one endpoint in both modes.
- The IR drop per slice instance at 1.25 times the workload's power passes
  on every instance and rail (worst `u_slice3` VSS, 2.415% of 3%), with the
  top's drop read at each instance's pins; the fault case (one bump a rail)
  fails as it should (top runs 8 and 9); on top runs 9 and 10 the worst is
  again `u_slice3` VSS, 2.416%. This item is closed.
- Synthesis leaves the top at 32,398 cells of its own against the estimate
  of 17,000 (within the locked ceiling of 34,000).
- Mutants that survive, none of which changes what the ports show: the
  reset of the slice's `s2_valid` (cleared by the pipeline within a reset of
  two cycles, against the minimum of 8), the lite slave's hold of write data
  (never read again after the register file takes it) and its RRESP while
  RVALID is low (undefined by the interface).
- In the scan shift simulation, the tag victim registers capture the SRAM
  output, which is undefined while `scan_mode` holds the SRAMs disabled (384
  flops over the eight slices, to be masked by the pattern generator). The
  chain order is traced but not compared with a reference.
- The SDC sets no clock-path slew limit, so no own clock-slew script is
  needed; sign-off's `clocks` check measures clock-pin slew.
- The slice SRAM power at the workload reads 6.57 mW against the
  specification's 6.2 mW, not yet explained.
- The top's own repeaters (scan enable tree, register and lite clock roots)
  are named as the nets they drive; the final stage renames them, but the
  stages that create them do not yet name them apart.

## Using the repository

Tools: the installed OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with pytest, rumur
for the protocol models, Icarus Verilog for the four-state reset simulation, and the machine's `signoff` command, which is the
project's sign-off and which the project needs: only its `SIGNOFF PASS`
counts as signed off. The EDA tools come with the machine, and `.ci/run` installs
the Debian and PyPI packages.

| command | what it does |
|---|---|
| `make test` | the CI checks: reference model tests, the four-state reset simulation with its fault case, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with its floorplan, scan and constraint checks, and `signoff run --early` on both levels |
| `make sim` | every bench run in Verilator, outside the sign-off command |
| `make model` | both Murphi models (about three minutes, outside CI) |
| `make slice-placed`, `make tile-placed` | a level through detailed placement; each stage's database is saved in `build/LEVEL/` and is redone only when the content of its inputs changes |
| `make slice-gds slice-handoff`, `make tile-gds tile-handoff` | a level through routing (at the top, with the ECO stage on the routed database), fill, extraction and GDS, and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make tile-eco-report` | the ECO's patched top timed in one mode and corner a session on its own extraction: a quick look ahead of the sign-off run, not a sign-off |
| `make slice-congestion`, `make tile-congestion`, `make layout-images` | the routing demand map of each level's global route and the pictures of both routed layouts, under `runs/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the slice and then on the top, and the project's own checks; hours, outside CI |
| `make check-all` | flat timing across the hierarchy, IR drop per slice instance at 1.25 times the workload's power against the bump map, and the targets that the command does not measure (from the whole sign-off runs in `build/signoff/`) |
| `make check-scan`, `make check-reset-x` | scan shift simulation through every chain of the final netlists, and the four-state reset simulation of the RTL in Icarus |

`build/` is made by the flow; nothing under it is committed. The top's
stages run at the thread counts of the runs on record (set in
`flow/nae_tile/tile.mk`, whatever `NUM_CORES` says), since the tools give the
same result only at the same count; the top has not yet been rebuilt from a
clean checkout with them.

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
