NAE tile design review
======================

The plan of the tile was reviewed against its requirements before design work
began. The reviewers worked concrete cases through it (area and pin counts
against the floorplan, timing budgets, clock and power plans, and the
design's own hazards) and reported each fault with the case that shows it. A
second review of the fixed plan followed. Every fix below is part of the NAE
tile specification. Later changes to the architecture are reviewed the same
way.

Bench runs are named by their ``test=`` argument. ``nae_messages`` and
``nae_pipeline`` are the Murphi models of the protocol.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All-hit stream of 12-edge destinations. A row stays busy through its
       edges, the pipeline and 12 drain beats, so every third destination
       stalls 7 to 9 cycles and the tile takes about 750 edges per 1,000
       cycles.
     - high
     - A drain register in every slice takes a closing row in one cycle and
       the row is cleared. A row is busy for N + 9 cycles and the drain
       register for 12, so N >= 12 runs at one edge per cycle.
     - ``test=workload``, ``FIGURE hit_edges_per_kcycle`` at 1,000 (goal
       ``bench_hit_edges_per_kcycle``)
   * - R2
     - Two misses to one set with fills returning back to back. The second
       fill evicts the first vertex (lower degree) before its replays read
       it, the replays miss with no entry or park slot free, an edge is lost
       and its row never closes.
     - high
     - Set lock. A fill pair waits while an earlier FILL_WRITE of the same
       set has replays not yet issued (kept per park slot, see M1). A replay
       keeps its park slot until it hits.
     - ``test=protocol`` (two misses to one full set, low degree hints,
       back-to-back fills), ``nae_pipeline``
   * - R3
     - A source compare at intake that forwards only the previous cycle's
       allocation misses allocations made 2 to 8 cycles before M. Two edges
       to one source three cycles apart allocate two entries, and the vertex
       is read twice and lands in two ways.
     - medium
     - Compare at M against the registered table, which holds every earlier
       allocation, the previous cycle's included.
     - ``test=protocol`` (repeated misses to one source at gaps of 1 to 10
       cycles, exact read count), ``test=deep`` (all 32 entries allocated,
       merges into each), ``nae_pipeline``
   * - R4
     - FILL_WRITE in the slot after FILL_READ has no victim, because the
       victim is known only in S1. A bypass would add an unbudgeted path from
       the macro outputs through the victim choice into six macros.
     - medium
     - Victim and merged tag words registered at the end of S1, FILL_WRITE
       two slots after FILL_READ. A FILL_READ that finds its tag valid
       cancels its FILL_WRITE.
     - ``test=protocol`` (lookups of the filling source between the pair),
       ``nae_pipeline``, ``nae_slice`` timing after placement
   * - R5
     - Core reset alone with reads outstanding. The interconnect returns
       their beats after the release and, with one ID, every later fill pairs
       with the wrong entry. The reset also withdraws an unaccepted ARVALID
       and cuts a result short.
     - high
     - Edge, AXI4 read and result ports belong to the core reset domain, and
       their partners are reset with ``rst_n``.
     - ``test=reset_core``, ``test=reset_both`` (partner models reset with
       the tile)
   * - R6
     - Tag macros power up random. The slices' copies of a set differ and
       choose different victims, so one slice adds a vertex that slice 0
       missed, and the replay adds it again.
     - high
     - Tag initialization of all 256 sets after every core reset, with
       ``edge_ready`` low.
     - sign-off ``gatesim`` (random starts and all ones),
       ``test=reset_core``
   * - R7
     - A divider reset by the AXI4-Lite reset stops the clock of its own
       reset synchronizer, leaves the AXI4-Lite valids undefined, and
       restarts each tile in its own phase, so one fabric clock cannot meet
       every tile's 1,250 ps budgets.
     - high
     - ``lite_phase`` input carries the fabric phase. The divider follows it,
       has no reset and runs through both resets.
     - ``test=reset_lite``, ``test=reset_both`` (``lite_clk`` phase checked)
   * - R8
     - Destination X ends without a last flag, Y follows and completes, and
       Y waits behind X forever because results leave in order.
     - medium
     - A destination change closes the open row as if its last edge had
       arrived and sets ERROR.PROTOCOL.
     - ``test=protocol`` (destination change without last)
   * - R9
     - A 50 um spine has 1,822 M4 and M6 tracks, about 1,366 after the
       router's reduction, against about 1,320 west-east wires before supply
       and local nets.
     - high
     - Spine 80 um. The slice outline (now 130.848 x 145.26 um after
       synthesis) and the tile of about 569 x 381 um follow from it. The
       slice pitch is 12 M7 strap pitches.
     - ``nae_tile`` floorplan (track count), global-route overflow and
       congestion of the first top placement
   * - R10
     - The fakeram Liberty states about 2.3 mW per macro and the tool adds
       ``power.macro_mw`` to it, so the SRAMs would count 3.5 and 3.0 mW
       instead of 1.2 and 0.7 mW.
     - medium
     - ``power.macro_mw`` in ``nae_slice`` only, with a run-time copy of each
       fakeram typical view whose power groups are removed.
     - ``nae_slice`` sign-off ``power`` (macro power 6.2 mW)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A lookup of set S in S1 creates a pseudo-LRU update from the old tag
       words in the cycle in which the FILL_WRITE of S is in S0. The update
       is written later and restores the evicted vertex's tag over the new
       data, so later hits read the wrong features.
     - high
     - A FILL_WRITE or INIT in S0 suppresses an update created for its set
       in that cycle and cancels a pending one. FILL_WRITE stays two slots
       after FILL_READ.
     - ``test=protocol`` (a fill replacing one way while the other ways of
       the set hit around the pair), ``test=random``
   * - C2
     - A core reset cleared the pass-through stages and dropped the
       neighbour's words.
     - high
     - The pass-through stages have no reset and keep their two-cycle
       latency through both resets.
     - ``test=reset_core``, ``test=reset_both`` (every pass-through word
       checked)
   * - C3
     - ``lite_phase`` described only as the fabric's phase could be driven in
       antiphase, so ``lite_clk`` would rise with the fabric's falling edge
       and the 1,250 ps budgets could not both be met.
     - high
     - ``lite_phase`` is defined by its waveform, high in the core cycle that
       ends at each rising edge of the fabric clock.
     - ``test=registers`` and every other run (AXI4-Lite driven from a
       400 MHz fabric clock model in that phase), ``nae_tile`` sign-off
       timing of the ``s_axil_*`` ports
   * - C4
     - A reset of one domain during a register access. After a core reset
       the lite side waits forever for a cleared acknowledge, and after a
       lite reset a stale acknowledge completes the next access.
     - high
     - A core reset answers an accepted access with SLVERR, and no address is
       taken from the third ``lite_clk`` edge after ``rst_n`` falls until the
       sixth after it rises. A lite reset cancels the access on both sides of a
       four-phase request and acknowledge. Minimum lengths of 8 ``clk`` and 4
       ``lite_clk`` cycles.
     - ``test=reset_core``, ``test=reset_lite``, ``test=reset_both`` (reset
       in every cycle of an access, at the minimum length, and an access in
       the first cycle after the reset)
   * - C5
     - Cached features stay valid after software moves to a new feature
       table, so later results use the old data.
     - medium
     - CONTROL.FLUSH, with FEATURE_BASE staged and loaded only at a tag
       initialization.
     - ``test=registers`` (two tables without reset, flush between)
   * - C6
     - A read that returns an error response is cached as valid features
       without any report.
     - medium
     - Sticky ERROR.READ. The fill and its replays complete, so no edge or
       row is lost, and a flush removes the vertex.
     - ``test=registers`` (read error segment)

Models and testbench
--------------------

The protocol models and the testbench found the following faults in the fixed
plan or in the first RTL. Each fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Set lock kept per entry number. The entry of a FILL_WRITE is free
       again once that FILL_WRITE reaches M. A new miss in the same set
       allocates it and parks on it, and the lock then waits for that edge,
       whose fill waits for the lock. The tile deadlocks.
     - high
     - The lock covers a FILL_WRITE of the set from issue to M and every
       park slot of the set that is marked ready to replay. Ready to replay
       is a state of each park slot.
     - ``nae_messages`` (deadlock when the lock is kept per entry),
       ``test=protocol`` (fill pairs back to back, some sharing a set),
       ``test=random``
   * - M2
     - Fill buffer freed before its FILL_WRITE has left broadcast 2. The
       next read's beats can take the buffer while the FILL_WRITE is still on
       its way to the slice pins, which then see no valid fill data.
     - high
     - The buffer is held until the FILL_WRITE has left broadcast 2, which
       drives the slice pins.
     - ``nae_pipeline`` (fill write without fill data when the hold is
       removed), ``test=protocol`` (fill pairs back to back),
       ``test=random``
   * - M3
     - Close at the slice pins in the cycle in which the row's last hit
       reaches M. The slice clears the row at the end of the next cycle, in
       which that hit's product is added, so the product is lost.
     - high
     - The close is registered after M and reaches the slice pins no earlier
       than one cycle after the last hit reaches M.
     - ``nae_pipeline`` (product added while its row clears when the close
       register is removed), ``test=protocol`` (lone destinations, latency
       check), ``test=workload``
   * - M4
     - A FILL_READ that finds its own tag valid, which the cancel of its
       FILL_WRITE was made for. Neither model reaches such a state, because
       a vertex is never fetched while it is resident or already fetching.
     - low
     - None needed. Both models assert that it never happens, and the slice
       keeps the cancel as a safeguard.
     - ``nae_messages``, ``nae_pipeline`` (assertion). No bench run reaches
       the cancel.
   * - T1
     - Flush written while a destination is open. The intake dropped
       ``edge_ready`` for the whole flush, so the destination's last edge
       could not be taken, the flush waited for it, and the tile hung.
     - high
     - While the intake is closed it keeps taking the edges of an open
       destination and holds at most two other edges until it reopens. Held
       edges do not keep the flush waiting.
     - ``test=registers`` (flush written with a destination open, its last
       edge 200 cycles late)

Implementation
--------------

The first full pass through layout found the following faults in the RTL and
the flow. Each was fixed before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - finding
     - severity
     - fix
     - seen in
   * - I1
     - Synthesis merged the four column copies of the second broadcast stage
       into one register set, so a single register drove all eight slices
       across the spine.
     - medium
     - Each column's registers are a module of their own
       (``nae_broadcast_column``), which hierarchical synthesis keeps.
     - synthesis report (85 cells in each column since)
   * - I2
     - Synthesis restructured the result collection across slice columns, so
       most of the 2,048 drain bits ran to the centre of the spine.
     - medium
     - Each column's collection term is a module of its own
       (``nae_collect_column``) that ors the north and south slice.
     - placement of top run 3
   * - I3
     - Scan stitching left the tie cell and the buffers that had held the
       slice's ``scan_out`` low. The written netlist drove both ports twice.
     - medium
     - The final stage removes load-free buffer and tie chains with their
       wires, and the top's stitching does the same.
     - sign-off ``structure`` on slice run 10
   * - I4
     - A stuck tag bit in one broadcast column, a mutant that survived,
       because every source of the bench differed from the others of its set
       in several tag bits.
     - low
     - ``test=deep`` gains source pairs whose tags differ in one bit, one pair
       per tag bit.
     - mutants

Layout closure
--------------

The top's first layouts to pass sign-off (top runs 8 to 11) were closed by
two ECO rounds on the routed database. The findings below were moved into
the stages that cause them, so that the route comes out nearly clean and one
ECO round follows it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - finding
     - severity
     - fix
     - seen in
   * - L1
     - The constant outputs ``m_axi_araddr[6:0]``, ``s_axil_bresp[0]`` and
       ``s_axil_rresp[0]`` were driven from one tie cell in the spine
       through a buffer each (BUFx2, resized to BUFx6f by the first ECO
       round), over about 160 um of wire to their pins, and read up to
       411 ps of slew at the port at SS. Sign-off does not judge
       ports, but chip integration reads that pin in the hand-off views.
     - low
     - Placement repair gives each constant output a tie cell of its own
       beside its pin and moves the port's buffer there too.
     - top run 11 (sign-off ``electrical`` report), top run 12
   * - L2
     - The top was planned at about 17,000 cells of its own and the tile at
       about 209,000 instances. Synthesis gives the top 32,398 cells, and
       the placed tile holds 292,600 instances. The estimate left out the
       inverter at the QN output of 5,422 of the 8,775 flops, the two
       32-entry tables with their 32-way reads and compares (13,716 cells),
       and the wide fill, result and pass-through registers.
     - low
     - The specification plans the top at 32,398 cells, with the count by
       unit and the tile's instances as placed (Top size). The locked
       ceiling of 34,000 stands.
     - synthesis of top run 8 (sign-off ``size``), top run 11 and slice run
       11, read by ``scripts/tile_size.tcl``
   * - L3
     - The slice's SRAM power read 6.57 mW at the workload against the
       specified 6.2 mW (4 x 1.2 + 2 x 0.7). The power of each macro is
       switching power alone: internal and leakage power read 0, since the
       run-time Liberty copies hold no power groups, and the 0.37 mW over
       the specified figure is the switching of the nets that the macros'
       read data drives (95.5, 61.1, 95.5 and 106.6 uW at the four data
       banks, 7.4 and 7.7 uW at the two tag macros), which the power
       report books to their driver.
     - low
     - None to the design. Each macro's own power is exactly its specified
       figure, and the read-data nets' power belongs to the slice's logic,
       so the IR figures stand.
     - sign-off ``power`` of slice run 11 (the report for each instance)
   * - L4
     - The worst setup path of the top was the result output
       ``res_data[191]``: its register stood in the spine about 170 um north
       and 60 um west of its pin, four repeaters and the output buffer took
       680 ps of the cycle, and the output kept 29 ps at SS while the
       register's own input kept 196 ps.
     - medium
     - Placement repair moves each register that feeds an output through
       buffers and inverters alone, more than 100 um from its pin, toward
       the pin by half the difference of its port and input slacks at
       2.4 ps a micron (at most 60 um), and the output buffers are BUFx4f.
     - top run 12
   * - L5
     - The second ECO round of top run 11 ran as sessions by hand, and the
       stage key was written afterwards, so the database of record was not
       one that ``make`` made.
     - medium
     - Both rounds were folded into the stages that cause their classes
       (constant outputs, the clock mux's test input, the scan links from
       lite to core flops, slew at global route, hold at FF alone) and one
       ECO round that ``make`` runs after the route (``make tile-eco``).
     - top run 12
   * - L6
     - In shift mode the lite flops take ``scan_clk`` through the clock mux
       about 150 ps after the mean arrival to which the input delays refer,
       so the AXI4-Lite inputs need the tile's longest hold paths. Only the
       shift hold stage, on placement estimates, repaired them, to its
       20 ps margin; the ECO round read the functional mode alone. The
       sign-off run of the routed layout found shift hold at -7.9 ps at SS
       (five ``s_axil_araddr`` inputs into ``u_lite_slave/request_address``)
       and -0.5 ps at TT, a loss of about 28 ps from estimate to route.
     - high
     - The shift hold stage gives the AXI4-Lite inputs 40 ps of extra hold
       margin (their minimum input delay set 40 ps earlier in that stage
       alone; sign-off keeps the shift constraints), and the ECO round reads
       shift mode at SS and at TT on the route's extraction, one corner a
       session, and buffers each register input under 10 ps ahead of the
       functional hold repair.
     - top run 12 (sign-off ``slack``); top run 13's ECO sessions read the
       AXI4-Lite inputs at +31.3 ps or more at SS in shift on the routed
       extraction
   * - L7
     - Sign-off holds every register on a port path within 5% of the period
       (62.5 ps) of the mean clock arrival, to which the port budgets refer.
       The pass-through's 512 output registers sit behind one clock gate,
       ``u_pass_through/u_second_gate``, whose clock the tree builder took
       from an early point of the register tree; since placement repair
       moves output registers toward their pins (L4), they stand at the
       pass-through pins, away from the rest of the tree. At SS they were
       clocked 70.5 ps before the mean on their median and 97.8 ps at the
       earliest, and 507 of the 1,805 port registers were outside the
       limit (one at TT). Top run 11, before L4, had 38.5 ps at most.
     - high
     - The ECO round's SS session finds each clock gate whose registers'
       mean arrival lies more than 62.5 ps before the mean of the core's
       registers (both read late on the routed extraction) and puts a chain
       of the tree's BUFx12 ahead of the gate's clock pin, as many as bring
       that mean nearest the core's at 24 ps a buffer; the FF session's hold
       repair then sees the later clock. For the pass-through gate: three
       buffers, 567.3 to 630.7 ps against a mean of 640.9 ps (first look,
       new nets without parasitics). The tree stage itself does not yet
       balance the gated branch.
     - sign-off ``clocks`` of top run 13; the ECO round of top run 14
   * - L8
     - The SDC counts the input delays from the mean clock arrival at the
       registers of the level timed. At the top, with the slices as timing
       models, that is the mean of the top's 8,775 registers; the project's
       flat timing check reads the tile flat, where the mean takes in the
       slices' 20,784 registers too. The tree clocks those earlier than the
       top's (top run 14, shift mode at SS: 577.7 ps for all registers
       against 608.0 ps for the top's), so an input path's hold is about
       30 ps shorter read flat. In top run 14 sign-off passed with shift
       hold +30.3 ps at SS, while flat timing read -1.5 ps from
       ``edge_data[62]`` into ``u_edge_intake/skid_edge[62]``. The gate delay
       of L7 widened the gap by about 6 ps.
     - medium
     - The ECO round reads each input path's hold against the flat mean as
       well, where that is earlier: a session in sta writes the slice's own
       mean clock arrival from its clock pin at each corner (from its
       hand-off netlist and extraction), and the shift and FF sessions add it
       to the arrival at each slice instance's clock pin to estimate the flat
       mean. On top run 14's final layout the estimate gave an offset of
       -34.1 ps at SS, against -30.3 ps read flat (the slice's clock port
       is driven ideally in that session), and -13.8 ps at FF. In top run
       15 the shift sessions put one buffer on each of five ``edge_data``
       inputs and on ``rst_n`` for it, and flat timing reads hold +7.6 ps in
       shift mode and +7.4 ps in functional mode at SS. The tree stage does
       not yet bring the slices' registers to the top's mean.
     - ``make check-flat`` on top run 14; the ECO round and ``make
       check-flat`` of top run 15

Hand-off review of release 1.0
------------------------------

Release 1.0 (commit 505d464; top run 15, slice run 12) was read as a chip
integrator reads a hand-off: README, run records, integration notes,
sign-off configurations, pictures and worst paths. The RTL stays frozen,
and no target or margin of the specification is relaxed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - finding
     - severity
     - fix
     - seen in
   * - H1
     - Both sign-off configurations took power over the whole
       ``test=workload`` run (2,680.9 ns, reset and tag initialization
       included), while the peak workload is its all-hit window, 763.1 to
       2,561.9 ns. Every power and IR figure of release 1.0 was a whole-run
       mean. Failing case: the slice's own VSS drop was 0.669% of its 0.75%
       share at 1.25 times the whole-run mean, so a window power 12% above
       that mean would put it over if the drop scaled with it. The
       slice's window power is 15.93 mW, 18.1% above the whole run's
       13.49 mW.
     - high
     - The ``[power]`` table of both configurations names the window's
       two figures (``from_ns``, ``to_ns``), and the specification (IR drop)
       takes power and IR over it. The slice's worst drop stays 0.535% on
       VSS and 0.47% on VDD, because it lies at the SRAM clock buffer, whose
       current does not change in the window. At the top (top run 16)
       the window's power is 147.83 mW against 126.93 mW over the whole
       run, the top's drop 1.574% (VSS) and 1.362% (VDD) of 1.8%, and the
       worst instance ``u_slice3`` VSS 2.737% of 3%; no rail or instance is
       over its share, and the grid is unchanged.
     - slice run 13 (``--only power,ir --record`` and the release run); top
       run 16 (``--only power,ir --record``, ``make check-ir``)
   * - H2
     - The top's Liberty views had no timing arc at 118 of 1,834 pins (the
       106 AXI4-Lite ports, ``lite_rst_n``, ``scan_en``, ``scan_mode``), no
       view modelled shift mode, and no run compared a view with the
       netlist it stands for. Failing case: chip-level STA on these views
       leaves every ``s_axil_*`` path unconstrained.
     - high
     - See the NAE tile integration notes (Timing views).
     - ``make handoff`` view check
   * - H3
     - The hand-off SDC of each mode was a copy of the committed SDC, which
       sources the sign-off installation's Tcl and measures the mean clock
       arrival on the layout when it is read. Failing case: a plain OpenSTA
       session on the hand-off netlist, SPEF and SDC stops at the
       ``source`` line.
     - high
     - See the NAE tile integration notes (Constraints).
     - ``make handoff`` constraint check
   * - H4
     - README said that each stage gives the same result at the same
       thread count. That holds through the global route. A clean-checkout
       run of 505d464 on another machine routed the top in 8 passes with
       684,456 vias against top run 13's 9 passes and 683,806, and the
       margins moved with it: hold at FF +3.7 ps against +5.9 ps
       (``u_miss_side/u_park_buffer/gen_slot[9].entry[2]`` into
       ``u_pass_through/pt_out_data[344]`` SI), flat hold at SS +2.7 and
       +2.8 ps against +7.4 and +7.6 ps (``edge_data[61]`` into
       ``u_edge_intake/skid_edge[61]``), and ``u_slice3``'s mean clock
       arrival 55.7 ps before the top's at SS against 53.4 ps (limit
       62.5 ps).
     - medium
     - README and the flow's comments say that the detailed route can
       differ between machines. The gap between the ECO round's FF session
       and sign-off, and between its flat-mean estimate and flat timing, is
       measured by ``make eco-gap`` on the final database. The fix (a tree
       that balances the slices against the top's registers, so that the
       hold buffers need not make up for it) belongs to the next release,
       which rebuilds the clock tree.
     - clean-checkout run of 505d464; ``make eco-gap``
   * - H5
     - README named release 1.0 by a git tag, which the delivered
       repository does not hold.
     - low
     - README, the run records and the integration notes name each release
       by its commit.
     - README
   * - H6
     - The top's detailed route read the global-route database
       (``9_grt.odb``), while its rule is keyed on the hold stage's
       (``9_hold.odb``). Since the hold stage was added, in top runs 13 to
       15 and so in release 1.0, the hold stage's repair, legalization and
       incremental global route never reached the route, and the ECO round
       mended what the hold stage had found. Failing case: a hold buffer
       that the hold stage inserts is not in ``10_route.odb``. In top runs 13
       and 16 the stage inserted none (run 16: 62 register inputs, -1.4 ps
       before and +9.6 ps after on its estimates; its legalization moved
       cells by at most 2.4 um), so those routes lost only the
       legalization and the incremental global route.
     - medium
     - The route reads ``9_hold.odb`` (commit 6159a99).
     - top run 16

Faults found after top run 16
-----------------------------

Faults of the top, its workload and its flow, each with the failing case
that showed it. The RTL changes of F1 to F3 start top run 17 from
synthesis; F5 changes the flow alone and starts top run 22 from the clock
tree.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - finding
     - severity
     - fix
     - seen in
   * - F1
     - An edge that opened a destination and was still in the edge input
       register when the intake closed was held, whatever had kept it there.
       Failing case: D1 is 24 edges of one missing source, so its fill and
       24 replays take the slots from cycle 61. D2 (13 resident edges)
       opens at cycle 78 and the flush is written at cycle 82. D2's first
       edge waits behind the replays, is held, the flush does not wait for
       it, and D2 is computed from the new table.
     - high
     - Each edge records whether it was accepted while the intake was open,
       in the edge input register and the skid buffer, and such an edge is
       never held (commit 7268433).
     - ``test=flush_division``
   * - F2
     - The AXI4-Lite slave gated its readies with a core reset that asserts
       asynchronously, and its registers sampled it as data. Failing case: a
       master that registers ``s_axil_arready`` through a path of more than
       300 ps, within its 1,250 ps budget, and ``rst_n`` falling 300 ps
       before the lite edge: the master takes the handshake, the slave does
       not, and no response ever comes.
     - high
     - The slave reads the core reset through two more stages on
       ``lite_clk`` (``u_core_lite_reset_step``) and its readies come from
       registers; an address taken as the reset arrives is answered with
       SLVERR (commit 7268433).
     - ``test=reset_handshake``
   * - F3
     - ``m_axi_araddr[6:0]``, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``,
       documented as constant 0, were register bits in the RTL. Failing case:
       after power-up with both resets low, ``m_axi_araddr[6:0]`` carries its
       start state (for example 0x2f) until the first read.
     - low
     - The nine bits are constants in the RTL (commit 7268433).
     - the constant-bit check of every bench run
   * - F4
     - The peak workload's data walked the whole complement-pair sequence,
       so only each pair inverted fully. Failing case: 720 of the window's
       1,439 transitions inverted every bit, and the mean share of bits
       that changed was 0.750, so the window's power and every IR figure
       rested on three quarters of the required activity.
     - medium
     - The window alternates one complement pair of features and of weights
       (commit c126bfe). The slice's window power rose from 15.93 to
       16.19 mW (slice run 14).
     - ``test_workload_window_inverts_every_cycle`` in the reference model's
       tests
   * - F5
     - The tree stage balanced the slice pins against the top's flops with
       a fixed 270 ps for the slice's own tree, where the slice's hand-off
       views give a mean late arrival of 221.9 ps (205.1 ps at the midpoint
       of early and late arrival, which the clock balance across the levels
       reads). Failing case: top run 21, whose ``make check-targets`` read
       ``u_slice3`` 63.6 ps and ``u_slice7`` 63.3 ps before the top's mean
       at SS, against 62.5 ps. On one placement the stage with the fixed
       figure left the slices 36.2 to 59.4 ps before the top's mean, with
       the measured figure +8.5 to -14.6 ps (estimates).
     - medium
     - The tree stage reads the slice's own mean late arrival from its
       hand-off views (commit 3197c03), and a stage after the clock gate
       stage holds each slice within 40 ps at SS by the flavour of the
       buffers ahead of its pin and checks the limit at FF and TT
       (``make tile-slice-balance``, commits 3197c03 and b55bd21).
     - ``make check-targets`` on top run 21; ``make tile-levels-look`` in
       top run 22
