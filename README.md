# NAE tile

The NAE tile is the sparse neighbor aggregation tile of a graph-inference
accelerator. It takes one edge per cycle, looks the source vertex up in a
1,024-vertex cache held in eight `nae_slice` partitions, multiplies the
vertex's 128 INT8 features by the edge weight and adds them into the
destination's row. A missing vertex is fetched over a 256-bit AXI4 read port
and its edges are replayed. Results leave as 12 beats of 256 bits. The tile is
built in ASAP7 for 800 MHz (1.25 ns at SS) with 48 SRAMs in two levels: the
partition `nae_slice`, placed eight times, and the top `nae_tile`.

![placed top](runs/nae_tile/placed.png)

The design is **not signed off**: no whole sign-off run has passed at either
level. The layout above is the top placed with its eight slices (top run 3).

## Targets and measured results

Figures below name the run that gave them (`runs/LEVEL/runs.csv`) and the
commit of the scripts and RTL it ran. Slice figures after routing rest on the
fakeram macros' typical-only Liberty, and top figures rest on an abstract of the
placed (unrouted) slice, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, setup at SS with 5% OCV, slice | 1.25 ns, slack >= 0 | +62.8 ps, TNS 0, routed and extracted (sign-off `--only timing,layout`, all 14 groups run pass) | slice run 10, f54e724 |
| hold at SS and FF, slice | slack >= 0 | +8.2 ps | slice run 10, f54e724 |
| clock, setup at SS, top | 1.25 ns | +1.9 ps, TNS 0, placed with ideal clocks, before the tree and routing | top run 3, 57fe105 |
| hold, top | slack >= 0 | -0.7 ps with ideal clocks, not repaired | top run 3, 57fe105 |
| port budgets (edge 560 ps, AXI4 read 625, result 500, pass-through 500, AXI4-Lite 1,250) | in the SDC against the mean clock arrival | `sdc`, `constrained` and `exceptions` pass in `signoff --early` on both levels | CI, 91be77e |
| starting utilization of a partition | 52% | 52.0% (2,765 um2 of cells, 7,022 um2 of macros, 130.848 x 145.26 um) | slice run 3, 183bba0 |
| SLVT share | at most 32% of cells | slice 0.4% (routed), top 21.7% (placed) | slice run 10, top run 3 |
| static IR drop, slice | 0.6% at workload power (3% at 1.25 x peak, shared) | 0.535% (3.75 mV) | slice run 10, f54e724 |
| static IR drop, top and per instance | 1.8% for the top, summed with the slice's per instance | not run | open |
| clock-pin slew, slice | at most 60 ps at TT | 22.7 ps (73.9 ps on one pin in run 9) | slice run 10, f54e724 |
| router DRC, slice | none | 0 (1 M4 spacing marker at the abutting tag macros in run 9) | slice run 10, f54e724 |
| DRC and LVS, slice | no class beyond a stock block's | `drc` and `lvs` pass (DRC on 42 of 210 windows, 11,856 markers in rules that stock blocks also break not judged, SRAMs as black boxes) | slice run 10, f54e724 |
| hit throughput (peak workload) | 1000 hit edges per 1000 cycles | 1000 | bench `test=workload`, de9ee53 |
| hit path to accumulation | at most 11 cycles | 9 cycles by construction. First result beat of a lone hit edge 12 clock edges after it is taken (asserted) | bench, de9ee53 |
| miss-status merge-or-allocate | one cycle, covering the previous cycle's allocation | one cycle at M. Exactly one read per source asserted over gaps of 1 to 10 cycles and with all 32 entries in use | bench `test=protocol`, `test=deep` |
| cells, slice | about 24,000 | 21,367 at 16 lanes (16,381 at 12), 24,294 placed after routing | slice runs 1 and 10 |
| cells, top's own | about 17,000 | 32,186 synthesized | top run 1, 57fe105 |
| instances, whole tile | about 209,000 | 250,510 placed, of which about 38,000 are taps and end caps | top run 3, 57fe105 |
| mutants (tile, all and control) | 85% and 70% | 27 of 30 (1 proved equivalent), 19 of 20 | CI, de9ee53 |
| mutants (slice) | 85% and 70% | 26 of 30, 17 of 20 | CI, de9ee53 |
| line and branch coverage | 90% | 100% and 100% at both levels | de9ee53 |
| slice power at the workload | | 13.49 mW, of which 6.57 mW in the SRAMs | slice run 10 |


## Status

Closed: the specification and its review table, both Murphi models (no
error at their smallest colliding size), the RTL at full size (16 lanes), the
testbench with its eleven runs, mutants and coverage at both levels, the
constraints of both modes at both levels, the slice from RTL to GDS and its
hand-off views, and the top through detailed placement.

Open, with the figures above:

- The slice passes every group of `signoff run --only timing,layout` (run
  10, `runs/nae_slice/tag_gap.rst`), but no whole sign-off run of it has been
  made (bench on the final netlist, equivalence, crossings and the rest).
- The top has no clock tree, scan stitching, routing or GDS yet. Its global
  route was not finished, so its congestion is known only from the placer's
  estimate. The trees of `scan_en` and `scan_mode` are not built (about 8,740
  slew violations on SE pins). Four outputs (`edge_ready`, `res_valid`,
  `m_axi_arvalid`, `m_axi_rready`) are gated by the synchronized core reset
  after their registers, and the reset's buffer tree is their worst path.
- Synthesis merges the four column copies of the second broadcast stage into
  one, and restructures the result collection across slice columns, so most of
  the 2,048 drain bits travel to the center of the spine.
- The top's own logic is 32,186 cells against the estimate of 17,000
  (within the locked ceiling), mostly the miss-status table, the serializer and
  the park buffer.
- No whole `signoff run` has been made at either level. The scan shift
  simulation, the four-state reset simulation, flat timing across the
  hierarchy, the IR drop at 1.25 times peak per instance and the other own
  checks are not written yet.
- Mutants that survive: the `hit_way` outputs (used only for the slice
  mismatch compare, and every copy carries the mutant), reset values that the
  required reset length or the tag initialization overwrite, SRAM enables that
  matter only in test mode, and the lite slave's hold of write data and its
  response on a core reset, which the core always answers before the next
  `lite_clk` edge in functional mode.
- With `scan_mode` high the lite domain is clocked through the clock mux from
  `clk`, and in simulation its flops can see the core's acknowledge in the
  same edge. The hold timing of that crossing in `shift` has not been read.
- The SRAM power of the slice at the workload reads 6.57 mW against the
  specification's 6.2 mW (4 x 1.2 + 2 x 0.7), and the difference is not explained yet.

## Using the repository

Tools: the installed OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with pytest, rumur
for the protocol models, and the machine's `signoff` command, which is the
project's sign-off and which the project needs: only its `SIGNOFF PASS`
counts as signed off. The EDA tools come with the machine, and `.ci/run` installs
the Debian and PyPI packages.

| command | what it does |
|---|---|
| `make test` | the CI checks: reference model tests, `signoff run --only lock,design,bench,mutants` on both levels, the slice through global placement with its floorplan, scan and constraint checks, and `signoff run --early` on both levels |
| `make sim` | every bench run in Verilator, outside the sign-off command |
| `make model` | both Murphi models (about three minutes, outside CI) |
| `make slice-placed`, `make tile-placed` | a level through detailed placement; each stage's database is saved in `build/LEVEL/` and is redone only when the content of its inputs changes |

`build/` is made by the flow; nothing under it is committed.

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
