NAE tile specification
======================

The NAE tile is the sparse neighbor aggregation tile of a graph-inference
accelerator. It takes one edge per cycle from a locality-reordered adjacency
stream, looks the edge's source vertex up in a vertex cache, multiplies the
vertex's 128 INT8 features by the edge weight, and adds the products into the
accumulator row of the edge's destination. When the last edge of a destination
has been added, the row is sent out as 12 beats of 256 bits. A source that
misses is fetched over a 256-bit AXI4 read port, and the edges that wait for
it are replayed when the fill arrives. The chip carries 16 of these tiles.

The tile is built in ASAP7 for 800 MHz (1.25 ns at SS, 0.63 V, 100 C). It has
two levels. ``nae_slice`` is a hardened partition placed eight times
(``u_slice0`` to ``u_slice7``), and each copy holds 16 features of every cached
vertex and 16 multiply-accumulate lanes. ``nae_tile`` is the top, which holds
the shared logic and the pass-through pipeline of the neighbouring
dense-transform tile in a spine between two rows of four slices.

The lanes per slice are set by the parameter ``LANES``. The built value is 16,
which gives 128 features per vertex, 4 read beats per vertex and 12 result
beats per destination. 12 is the only other value that gives whole read and
result beats, and it is synthesized once for a cell count only. The result
packing and the serializer's beat map are written for 16 lanes, so only the
16-lane build is verified and taken through the flow.

The ports, registers and the outcomes that verification checks are given in
the NAE tile interface. This document describes how the tile produces them.

Function
--------

An edge names a destination, a source, a weight, a degree hint and a last
flag. The intake gives the edge the accumulator row of its destination and
the slot arbiter issues it as a LOOKUP to all eight slices at once. Each slice
compares the source's tag against its own copy of the tags of the set, selects
the hit way, multiplies its 16 features by the weight and adds the products
into the row. Slice 0's hit flag goes back to the miss-status stage M in the
top.

On a miss, M merges the edge with a read already in flight for the same
source, or allocates one of 32 miss-status entries and queues a read. The edge
is parked in one of 32 park slots. When the four beats of the vertex have
returned, the slot arbiter issues a fill pair (FILL_READ, then FILL_WRITE two
slots later) that writes the vertex into every slice, after which the parked
edges are replayed as lookups and hit.

A row closes when its last edge has been added and nothing of it is
outstanding. The slice copies the row into a drain register, and the
serializer reads the drain registers of the eight slices as 12 beats.

Replacement evicts the lowest degree priority first, so vertices with a high
degree hint stay resident. With every lookup hitting, the tile adds one edge
per cycle (128 multiply-accumulates) for destinations of 12 or more edges.

Data formats
------------

The edge word, the read record and the result are laid out at the ports as
given in the NAE tile interface (Edge stream, AXI4 read port, Result stream).

Features and weights are signed INT8. A product is 16 bits signed, and an
accumulator is 24 bits signed and wraps modulo 2^24. Wrapping, unlike
saturation, makes a sum independent of the order in which edges are added,
which the replays rely on.

The cache has 256 sets of 4 ways. The set index is ``source[7:0]`` and the
tag is ``source[25:8]`` (18 bits). Slice ``s`` holds features ``16s`` to
``16s+15`` of a vertex, and lane ``l`` of slice ``s`` is feature ``16s+l``.
Read beat ``k`` therefore carries the features of slices ``2k`` (bytes 0 to
15) and ``2k+1`` (bytes 16 to 31).

Each slice has four data banks (``fakeram_256x128``), one per way, whose word
at a set holds the slice's 16 features of that way's vertex, lane ``l`` in
bits ``[8l+7:8l]``. Two tag macros (``fakeram_256x64``) hold the tags. A way
field is 22 bits, ``{degree[2:0], valid, tag[17:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - macro
     - word at a set
   * - tag macro 0
     - ``{18'b0, b01, root, way1[21:0], way0[21:0]}``
   * - tag macro 1
     - ``{19'b0, b23, way3[21:0], way2[21:0]}``

The macros have no write mask, and the kit's model ORs a write into the old
word, so every write carries a whole word. The project's simulation model of
the macros replaces the word and returns the old data in a write cycle.

Slice
-----

All macros sit behind the wrappers ``nae_sram_256x128`` and
``nae_sram_256x64``. Every slice holds an identical copy of the tags, written
by the same operations, so that a lookup resolves beside its data.

Pipeline
~~~~~~~~

The slice runs one operation per cycle. Its inputs are registered at the pins
and its outputs come from registers.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - S0
     - operation register at the pins, which drives address, chip enable,
       write enable and write data of all six macros
   * - S1
     - tag compare over the 4 ways (18-bit tag and valid), hit way, way
       multiplexer 4 x 128 to 128, hit and hit way into the output register,
       victim choice of a FILL_READ
   * - S2
     - 8 x 8 signed multiplier, first half
   * - S3
     - multiplier, second half, 16-bit product register
   * - S4
     - add into the 24-bit accumulator of the operation's row

The set index reaches all six macros in S0, so the tags and all four ways are
read in parallel and the way is selected after the compare. The SRAM read
output is undefined in a cycle after an operation with chip enable low, so
every value that a later stage needs from a read is registered. A macro's chip
enable is high only in a cycle with an operation on that macro, so every macro
is off while the slice is held in reset or idle, and the data banks are off
during a tag initialization.

The operations and their timing at the pins are listed in the NAE tile
interface (Operations of nae_slice).

Replacement
~~~~~~~~~~~

A FILL_READ chooses its victim in S1, in every slice by the same rule:

#. the lowest-numbered invalid way
#. otherwise, among the ways with the lowest degree priority, the first in
   pseudo-LRU order

The pseudo-LRU order is the pointed way, its sibling, the pointed way of the
other pair, and its sibling. ``root`` = 0 points to the pair of ways 0 and 1,
``b01`` = 0 to way 0, and ``b23`` = 0 to way 2. An access of way ``w`` (a hit
or a fill) sets ``root = (w < 2)``, and sets ``b01 = (w == 0)`` if ``w < 2``,
else ``b23 = (w == 2)``. The accessed way is then the last in the order.

The victim and the merged tag words (new way field, the other ways unchanged,
pseudo-LRU bits set as an access of the victim) are registered at the end of
S1. The FILL_WRITE, two slots later, writes ``fill_data`` into the victim's
data bank and both tag words. The new way field holds the tag, valid = 1 and
``op_degree``, the degree hint of the edge that caused the miss. If the
FILL_READ finds its tag already valid in the set, its FILL_WRITE writes
nothing, so a vertex never occupies two ways.

Pseudo-LRU updates
~~~~~~~~~~~~~~~~~~

A hit does not write the tag macros in its own slot, because every slot reads
them. A LOOKUP hit whose pseudo-LRU bits change leaves one pending update (the
set and the new tag words), which is written in the next slot whose operation
is NOP. A newer such hit replaces it. A LOOKUP or FILL_READ of the pending set
uses the pending bits, for its own update and for the victim choice.

A FILL_READ, FILL_WRITE or INIT in S0 cancels a pending update of its set. A
FILL_WRITE or INIT in S0 also suppresses an update that a lookup of the same
set creates in S1 in that cycle. Without this, the update would carry the tag
words read before the fill and could later restore the evicted vertex's tag
over the new data. A FILL_READ does not suppress it, because a FILL_READ writes
no tag word and the words of the update are still current.

Under a sustained all-hit stream no slot is NOP, so the pseudo-LRU bits are
not written, and replacement among equal degree priorities follows fill order.
The bits are a hint and never change a result.

Rows and drain register
~~~~~~~~~~~~~~~~~~~~~~~

Each slice has two accumulator rows of 16 x 24 bits and one drain register of
the same width. ``close_valid`` at the pins is registered, and in the next
cycle the drain register takes the row and the row is cleared. The top
guarantees that no product is added to that row in that cycle. The drain port
reads the drain register as three 128-bit chunks. The top tracks whether the
drain register is free.

The slice resets its rows, its pending update, its victim register and the
valid bits of its pipeline. The tag macros are cleared by the tag
initialization (Tag initialization).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - unit
     - module
     - work
   * - edge intake
     - ``nae_edge_intake``
     - edge input register (skid buffer), field decode, row assignment
   * - slot arbiter
     - ``nae_slot_arbiter``
     - one slice operation per cycle
   * - broadcast
     - ``nae_broadcast``
     - two register stages, one central and one beside each column of slices
   * - miss-status table
     - ``nae_miss_status``
     - 32 entries, merge-or-allocate, park buffer of 32 edges, address queue,
       return list
   * - fill buffer
     - ``nae_fill_buffer``
     - two vertex buffers, each split into eight 128-bit parts beside their
       slices
   * - read master
     - ``nae_read_master``
     - AXI4 AR and R channels
   * - initialization
     - ``nae_init_control``
     - tag initialization and flush sequence
   * - row tracker
     - ``nae_row_tracker``
     - two rows, destination, outstanding count, last flag, close
   * - serializer
     - ``nae_serializer``
     - drain windows, 12 beats, result skid buffer
   * - registers
     - ``nae_lite_slave``, ``nae_registers``
     - AXI4-Lite slave on ``lite_clk``, register file on ``clk``
   * - pass-through
     - ``nae_pass_through``
     - two register stages on the 512-bit bus and its valid
   * - clock and reset
     - ``nae_clock_divider``, ``nae_clock_mux``, ``nae_reset_sync``
     - ``lite_clk``, test clock selection, three reset synchronizers

``nae_miss_side`` contains the slot arbiter, miss-status table, fill buffer,
read master and initialization, and ``nae_tile`` instantiates it once beside
the other units and the eight slices.

Hit path
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - stage
     - held in
   * - 1
     - edge at the port, taken at the end of the cycle
     - port
   * - 2
     - intake, row assignment, slot arbiter issues
     - edge input register
   * - 3
     - broadcast 1
     - central broadcast register
   * - 4
     - broadcast 2, operation at the slice pins
     - register beside each column
   * - 5
     - S0
     - slice operation register
   * - 6
     - S1
     - slice
   * - 7
     - S2, hit and hit way at the slice outputs (S0+2)
     - slice output register
   * - 8
     - S3, stage M (S0+3)
     - hit register in the top
   * - 9
     - S4, the product is added at the end of the cycle
     - accumulator row

A hit is added in cycle 9, within the limit of 11 cycles. The two spare cycles
are kept for timing repair. The top takes slice 0's hit flag and compares the
eight flags, and a difference sets ERROR.MISMATCH. The miss-status stage pairs
the hit register with its own six-deep record of the issued operations.

Slot arbiter
~~~~~~~~~~~~

The arbiter issues one operation per cycle with this priority:

#. a fill pair, once its four beats are in a fill buffer and its set is not
   locked
#. replays of parked edges whose entry has been released
#. new edges from the intake
#. INIT, during a tag initialization only, with the intake closed

A fill pair is FILL_READ, then one slot for a replay or a new edge, then
FILL_WRITE. The slot after the FILL_WRITE never starts another pair, because
the set lock is registered and sees that FILL_WRITE one cycle late. A fill pair
therefore starts at most every 4 cycles.

Miss handling
-------------

Merge-or-allocate
~~~~~~~~~~~~~~~~~

A LOOKUP that missed is handled at M, three cycles after its S0. Its source is
compared with the source of every allocated entry. The table is a register
written at the end of each M cycle, so the compare covers every allocation
made by an earlier lookup, including the one in the previous cycle. On a match
the edge is parked against that entry. Otherwise a free entry is allocated
with the source and degree hint, its number is queued for a read, and the edge
is parked. The compare is made at M and not earlier, because an earlier
compare would also have to match every allocation made while its edge is in
flight. This one-cycle merge over 32 entries is the critical path of the top.

A hit at M ends the edge (``edge_done`` to the row tracker). A replay that
misses, which the set lock prevents in normal operation, is merged or
allocated like a new edge and keeps its own park slot.

Reads and returns
~~~~~~~~~~~~~~~~~

The address queue issues reads in allocation order. All reads use one ID, so
the interconnect returns them in issue order without interleaving, and the
return list holds the entry numbers in the same order. Beats are written into
the two fill buffers in turn, split so that each slice's 128-bit part sits
beside that slice. ``m_axi_rready`` is high only while a read is outstanding
and the buffer that its beats go to is free. The buffer must hold its data
until the FILL_WRITE has left broadcast 2, which drives the slice pins, so it
is free again from the third cycle after the FILL_WRITE is issued.

Fill pair timing
~~~~~~~~~~~~~~~~

The last beat of a read is accepted in cycle ``c``. The beat register and the
buffer's full flag take one cycle each, so the FILL_READ can be issued in
``c+2``. Cycles below are counted from that issue in cycle ``t``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - cycle
     - FILL_READ
     - slot between
     - FILL_WRITE
   * - t
     - issued
     -
     -
   * - t+1
     - broadcast 1
     - issued
     -
   * - t+2
     - slice pins
     - broadcast 1
     - issued
   * - t+3
     - S0, tag words read
     - slice pins
     - broadcast 1
   * - t+4
     - S1, victim and words registered
     - S0, reads the old contents
     - slice pins, ``fill_data`` at the pins
   * - t+5
     - S2
     - S1
     - S0, data bank and tag words written
   * - t+6
     - M, no action
     - S2
     - S1
   * - t+8
     -
     -
     - M, entry released

Lookups issued up to ``t+1`` read the old tag and, if they miss, still find
the entry allocated at M, because M is in order and the entry is released only
at ``t+8``. Lookups issued from ``t+3`` on read the new tag and hit. A vertex
is therefore never read twice while its fill is in flight, and never stands in
two ways of a set.

The slot at ``t+3``, after the FILL_WRITE, carries a replay or a new edge but
no FILL_READ, so the next pair can start at ``t+4``.

Release and replays
~~~~~~~~~~~~~~~~~~~

An entry is released when its FILL_WRITE reaches M, also when the FILL_WRITE
wrote nothing. Its parked edges then become ready, and the arbiter issues them
as LOOKUPs with the weight and row stored in their park slots. The order of
replays is free.

Counted from the issue of the FILL_WRITE in cycle ``f``, the release is at
``f+6`` (M) and the released park slots are marked ready in ``f+7``. A replay
leaves the park buffer in two registered steps, the choice of a ready slot and
then the read of its contents, so the first replay is issued in ``f+9``. The
entry can be allocated again from ``f+7``.

Set lock
~~~~~~~~

The lock for set ``S`` is active while a FILL_WRITE of set ``S`` is between
its issue and M, or while any park slot of set ``S`` is marked ready to replay
and has not yet moved to the replay stage. A fill pair for set ``S`` waits
while the lock is active. Both terms are registered, so the first covers the
FILL_WRITE from ``f+2`` to ``f+7`` and the second from ``f+8``, and the slot
at ``f+1`` is closed to a new pair by the arbiter. A replay already in the
replay stage needs no lock, because it is issued at the latest in the slot
between the next FILL_READ and FILL_WRITE and passes S0 before that
FILL_WRITE.

Without the lock, two misses to one set whose fills return back to back let
the second fill evict the first vertex (when it has the lower degree priority)
before its replays read it, and the replays then miss with no entry or park
slot left. With it, every replay reads its vertex and hits.

Ready to replay is a state of each park slot. A lock kept per entry number
instead (until every edge parked on the entry has been replayed) deadlocks,
because the entry is free again at ``f+7``. A new miss in set ``S`` can
allocate it at once and park on it, and the lock then waits for that edge,
whose fill waits for the lock.

Reservations
~~~~~~~~~~~~

A new edge is counted from its issue until its lookup, or later its replay,
hits at M. In that time it is in flight or holds a park slot, and a replay
keeps its slot until it hits. Every allocated entry has at least one parked
edge until its release, so the count bounds the entries as well. The intake
stops offering new edges when the count reaches 32, including an edge issued
in the same cycle. A miss therefore always finds a free entry and a free park
slot at M, and up to 32 misses to different sources can be in flight.

Read response errors
~~~~~~~~~~~~~~~~~~~~

A beat with a response other than OKAY, or with a last flag that disagrees
with the beat count, raises an error event that sets ERROR.READ. The fill
buffer keeps the data as received, the fill pair runs, the entry is released
and the replays run, so no edge and no row is lost. The data is cached as a
valid vertex, and results that used it are not valid until a flush removes
it.

Rows and results
----------------

Rows
~~~~

The intake gives an edge the row of its destination. The first edge of a
destination takes the other row if it is free, and otherwise waits at the
intake. The row tracker keeps for each row the destination, whether the last
edge has been accepted, and the outstanding count, which rises at issue and
falls at ``edge_done`` when a lookup hits at M. Parked and in-flight edges
are outstanding.

A row is closed when all of these hold:

* it is the older of the rows in use
* its last edge has been accepted (or the protocol rule closed it)
* its outstanding count is zero
* the drain register is free

The row tracker decides the close at M, counting an ``edge_done`` of the same
cycle, and registers it, so ``close_valid`` reaches the slice pins at M+1 at
the earliest. That is the cycle in which the last product is added, and the
slice clears the row only at the end of the next cycle. A close at the pins
in the cycle of M itself would clear the row in the cycle of that addition.
Rows close, and results leave, in the order in which destinations were opened.

An edge whose destination differs from the open destination, while that
destination has not seen its last flag, marks the open row as if its last edge
had been accepted and sets ERROR.PROTOCOL (an error event). Without this rule
a destination without a last flag would hold its row forever, and every later
result would wait behind it.

Result packing
~~~~~~~~~~~~~~

Slice ``s`` owns result bits ``384s`` to ``384s+383``, three 128-bit chunks of
its drain register. Beat ``b`` carries result chunks ``2b`` and ``2b+1``, so a
pair of slices fills three beats.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - beat
     - low half ``res_data[127:0]``
     - high half ``res_data[255:128]``
   * - 3p
     - slice 2p, chunk 0
     - slice 2p, chunk 1
   * - 3p+1
     - slice 2p, chunk 2
     - slice 2p+1, chunk 0
   * - 3p+2
     - slice 2p+1, chunk 1
     - slice 2p+1, chunk 2

``p`` runs from 0 to 3. Beat ``3p`` is read with ``drain_select`` 0 on slice
``2p``. Beat ``3p+1`` uses 2 on slice ``2p``, whose window carries chunk 2 in
its low half, and 0 on slice ``2p+1``, whose chunk 0 the top moves to the high
half. Beat ``3p+2`` uses 1 on slice ``2p+1``. The top places and merges the
halves beside each column before the result register.

Drain timing
~~~~~~~~~~~~

For a lone edge (last flag set, source resident, tile idle, ``res_ready``
high) accepted in cycle 1, the drain runs as below. The result register
offers beat 0 in the next cycle, which gives the latency stated in the NAE
tile interface (Result stream).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - 8
     - M, ``edge_done``, the row tracker decides the close
   * - 9
     - ``close_valid`` at the slice pins, product added at the end of the cycle
   * - 10
     - slice close register, drain register takes the row at the end of the
       cycle, row cleared, ``drain_select`` of beat 0 at the slice pins
   * - 11
     - slice select register, window read from the drain register
   * - 12
     - ``drain_data`` of beat 0 at the top, result register loaded

Beat ``k``'s select is at the slice pins in cycle ``10+k``. The drain register
is free for the next row in the cycle in which the select of beat 11 of the
row before is at the pins, so closes are at least 12 cycles apart. The
serializer issues a select only while the result buffer has room for every
beat in flight, so ``res_ready`` low stops the selects and no beat is lost.

Throughput
~~~~~~~~~~

For a destination of ``N`` edges at one edge per cycle, the row is in use from
the acceptance of its first edge until it is cleared, ``N + 9`` cycles, and
the drain register for 12 cycles. With two rows, the next destination but one
needs the row ``2N`` cycles after the first, so ``N + 9 <= 2N`` holds for
``N >= 9``, and the drain register allows one destination per 12 cycles. A
sustained all-hit stream of destinations with 12 or more edges therefore runs
at one edge per cycle, and its results leave without a gap.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - destination (12 edges)
     - edges at the port
     - close at the pins
     - result beats
   * - A
     - 1 to 12
     - 20
     - 24 to 35
   * - B
     - 13 to 24
     - 32
     - 36 to 47
   * - C (row of A)
     - 25 to 36
     - 44
     - 48 to 59

Without the drain register a row would be in use for ``N + 21`` cycles, and
two rows would need 21 edges per destination.

Tag initialization
------------------

The tag macros power up with random contents, and the slices' copies of a set
must start identical, or they choose different victims and disagree on hits.
After every core reset, and in every flush, ``nae_init_control`` loads the
active feature base and issues 256 INIT operations in consecutive slots, one
per set, with the intake closed. Every slice writes both tag words of each
set to zero (all ways invalid, degree 0, pseudo-LRU bits 0). The data banks
are not written. STATUS.INIT is 1 while the INITs are issued, and the intake
opens after the last one. A lookup issued after it passes S0 after the last
INIT, so it sees the cleared tags.

Flush and feature base
----------------------

A flush lets software change the feature table without a reset. The register
file sends a one-cycle ``flush_request`` to ``nae_init_control`` for every
write of CONTROL with FLUSH set, and ``nae_init_control`` ignores it while a
flush is pending. The flush drops ``intake_open``, waits until the rows are
idle and the serializer is empty (``rows_idle``) and no entry, park slot or
read is in use, then runs the tag initialization, which loads the active base,
and reopens the intake. The order seen at the ports is given in the NAE tile
interface (Flush).

While ``intake_open`` is low the intake keeps taking the edges of a
destination that is already open, because the flush waits for its last edge.
Each edge in the edge input register and the skid buffer carries a flag that
records whether it was accepted while ``intake_open`` was high. An edge
accepted after ``intake_open`` fell that would open a new destination is held
in the edge input register and not offered to the slot arbiter. An edge
accepted while the intake was open is never held, however long it waits
behind replays and fills or for a row or miss resources, so it counts against
``rows_idle`` and its destination is before the division. Because
``edge_ready`` is registered, the skid buffer behind it can still take one
edge, and ``edge_ready`` is low at the latest once the skid buffer is full. Up
to two edges are therefore held. Held edges do not count against
``rows_idle``, and they are offered when the intake reopens. An edge that
changes the destination without a last flag is not held. It closes the open
destination by the protocol rule and opens a new one, which the flush then
waits for in the same way.

An earlier form of the intake dropped ``edge_ready`` for the whole flush. A
flush written while a destination was open then waited for a last edge that
could not be taken, and the tile hung.

FEATURE_BASE_LO and FEATURE_BASE_HI are staged. The read master uses the
active base, which changes only at the start of a tag initialization, so a
write of FEATURE_BASE during traffic can never split the reads of one table
between two bases.

Clocks
------

The core clock ``clk`` has a period of 1.25 ns. ``lite_clk`` (2.5 ns) is the
output of ``nae_clock_divider``, a register on ``clk`` whose input is
``lite_phase``. ``lite_phase`` is defined by its waveform, high in the core
cycle that ends at each rising edge of the fabric's 400 MHz clock (NAE tile
interface, Clocks), so ``lite_clk`` rises with the fabric clock plus the
register's clock-to-output time, and every tile's AXI4-Lite clock has the
fabric's phase. Its rising edges fall on every second rising edge of ``clk``.
The divider needs no reset and runs through both resets, so the two
synchronizers on ``lite_clk`` always have a clock.

``nae_clock_mux`` (an ASAP7 AO22 and INV) selects ``clk`` for the lite domain
when ``scan_mode`` is 1. In the ``shift`` mode the port ``clk`` carries
``scan_clk`` (10 ns).

The AXI4-Lite domain holds only the slave. The registers are in the ``clk``
domain, and an access passes between the domains as a four-phase request and
acknowledge on levels. Both clocks come from ``clk``, so these paths are timed
like any other (one ``clk`` period in each direction) and need no
synchronizer.

Clock gates (``nae_clock_gate``, ASAP7 ICG) are used on wide registers that
load under an enable. The test enable of every gate, in the slices and in the
top, is ``scan_en``.

Resets
------

Each reset synchronizer (``nae_reset_sync``) is two ASAP7 flops with
asynchronous clear (DFFASRHQNx1, not scanned). Its output asserts at once and
releases two clock edges after its input rises. There are three:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - instance
     - input
     - clock
     - drives
   * - ``u_core_reset_sync``
     - ``rst_n``
     - ``clk``
     - the core domain, slices included
   * - ``u_core_lite_reset_sync``
     - ``rst_n``
     - ``lite_clk``
     - ``u_core_lite_reset_step``, the AXI4-Lite slave's view of the core
       reset
   * - ``u_lite_reset_sync``
     - ``lite_rst_n``
     - ``lite_clk``
     - the AXI4-Lite slave

All other registers reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronized core reset is registered once more in
every slice. ``u_core_lite_reset_step`` (``nae_reset_step``) is two plain
flops on ``lite_clk`` behind ``u_core_lite_reset_sync``, so the slave's view
of the core reset asserts as well as releases at a ``lite_clk`` edge.
``scan_mode`` bypasses it as it bypasses the synchronizers.

A synchronous reset acts only at the next clock edge, so the four handshake
outputs of the core domain (``edge_ready``, ``res_valid``, ``m_axi_arvalid``
and ``m_axi_rready``) are also gated directly by the output of
``u_core_reset_sync``. They are low from the first clock edge after ``rst_n``
falls. Their partners are reset with ``rst_n``, and every register that
samples these outputs without being cleared by the reset holds data whose
valid bit the reset clears. The slave's ready outputs are gated only by the
lite reset, which resets the AXI4-Lite master as well.

The slave must not see the core reset in the middle of a ``lite_clk``
cycle. A ready that fell with an asynchronous reset could be registered high
by a master whose path from the pin is within its 1,250 ps budget while the
slave saw no handshake, and the master would wait for its response for ever.
The slave therefore reads the core reset only from ``u_core_lite_reset_step``,
in its state, its readies and its responses alike, so it and the master see
the reset at the same edge. The release comes after that of the core domain,
so the register file is out of reset before the slave can accept an address.

Core reset alone
~~~~~~~~~~~~~~~~

The whole core domain is reset, the register file included. The edge, AXI4
read and result ports go quiet as given in the NAE tile interface (Resets),
and their partners are reset with ``rst_n`` because a read in flight or a
result cut short cannot be recovered from one side. The slave sees the core
reset through ``u_core_lite_reset_step`` at the third ``lite_clk`` edge after
``rst_n`` falls. From that edge it raises no ready, raises no request for an
address taken at that edge, drops its request, and answers an access that is
still waiting for its acknowledge with SLVERR. The
pass-through stages have no reset and keep their two-cycle latency. After the
release, the tag initialization runs.

Lite reset alone
~~~~~~~~~~~~~~~~

The lite side's ready and valid outputs go low and its request drops. The
core side drops its acknowledge once the request is low, and the lite side
starts a new request only when the acknowledge is low. A stale acknowledge can
therefore never complete a new access. A write the core has performed stays
performed, and the core domain keeps working.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 8 cycles of ``clk`` (10 ns). Counted in
rising edges of ``clk`` after ``rst_n`` falls, the worst case is:

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - must be cleared
     - edge
   * - edge, AXI4 read and result handshake outputs, gated by the output of
       ``u_core_reset_sync``, which asserts at once
     - 1
   * - top registers
     - 1
   * - slice registers, one register further
     - 2
   * - lite side at the third ``lite_clk`` edge, through
       ``u_core_lite_reset_sync`` and ``u_core_lite_reset_step``, raises no
       ready, drops its request and answers SLVERR (one ``lite_clk`` edge
       later if the first stage resolves late)
     - 6 (8)
   * - core side, its acknowledge held low, samples the dropped request
     - 7 (9)

With 8 cycles at the pin and two more edges of synchronizer release, the core
domain is in reset for at least 9 edges of ``clk``, so it still is when it
samples the lite side's dropped request, at edge 9 at the latest. No pipeline
needs more, because every register resets at once rather than being flushed
through. ``u_core_lite_reset_sync`` holds its output low for at least the 4
``lite_clk`` edges within the pulse and 2 of release, so
``u_core_lite_reset_step`` samples the reset however late its first stage
resolves. The slave sees the release at the fifth ``lite_clk`` edge after
``rst_n`` rises and takes an address from the sixth, after the core domain's
release at the second edge of ``clk``. The length is the same 10 ns that the
lite reset needs.

``lite_rst_n`` must be low for at least 4 cycles of ``lite_clk`` (10 ns). In
rising edges of ``lite_clk``, the request drops at edge 1, the core side drops
its acknowledge at the next edge of ``clk``, and the lite side sees it low at
edge 2. A lite domain that leaves reset still waits for the acknowledge to be
low before it starts a request. With two more edges of release, the lite side
is in reset for at least 5 edges, which also gives the synchronizer's
asynchronous clear a pulse far above its minimum width.

Both minimums are 10 ns, so one pulse of that length serves both resets.

Test modes
----------

The design has full scan with clock gating. The scan ports stand in the RTL
with ``scan_out`` tied to 0, and the flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``func``
     - ``shift``
   * - clock on ``clk``
     - ``clk``, 1.25 ns
     - ``scan_clk``, 10 ns
   * - ``scan_mode``, ``scan_en``
     - 0, 0
     - 1, 1
   * - lite domain clock
     - ``lite_clk`` from the divider
     - ``clk`` through ``nae_clock_mux``
   * - reset synchronizer outputs
     - synchronized
     - bypassed to the pins
   * - SRAMs
     - enabled by the operations
     - chip enable low (``test_disable``)
   * - clock gates
     - functional enable
     - on, through the test enable

Each slice has two chains that reach tile ports ``2s`` and ``2s+1``, and the
top has chains 16 to 19. The flops of the three reset synchronizers are not
scanned, so no chain ends on the first stage of any of them.

Floorplan and clocking
----------------------

The tile is a rectangle of about 3:2. The slices sit in two rows of four,
``u_slice0`` to ``u_slice3`` in the north row (orientation R0) and
``u_slice4`` to ``u_slice7`` in the south row, mirrored (MX), so the pins of
every slice face the spine. Channels between slices are 12 um, and a ring of
about 5 um along the die edge holds the port buffers.

The spine runs west to east between the rows. The pass-through bus enters on
the west edge within the spine's height and leaves on the east edge. Its
first stage sits a third of the way along the spine and its second two
thirds, each placed by region. The intake, slot arbiter, miss-status table and
read master sit at the centre of the spine under the north ports, and the
serializer and register file at the centre over the south ports. Each slice's
part of the fill buffers and its second broadcast register sit in the spine
beside that slice. North ports reach the spine over the central channel and
over slices 1 and 2 on M7. South ports stand at the mouths of the three
channels between the south slices, on M5 and M7, and run straight up the
channels to the spine: the AXI4-Lite slave at the channel between
``u_slice4`` and ``u_slice5``; the clock, resets, lite phase, scan ports,
result control and the low half of the result data at the central channel;
the high half of the result data at the channel between ``u_slice6`` and
``u_slice7``. Spread over slices 5 and 6, their wires had to run along the
5 um ring to the central channel, where global routing overflowed. The
AXI4-Lite slave, the register file and the lite reset synchronizers stand in
the spine above the channel between ``u_slice4`` and ``u_slice5``, so that the
placer does not pull them into the ring after their pins. The core
reset synchronizer stands at the centre of the spine, from where its output
reaches every register of the top and the reset-gated outputs at the north
edge.

Inside a slice the six macros stand upright along the edge away from the
spine. The two tag macros stand one above the other against the west edge,
both MY so that their pins face a 12 um channel. The data banks stand against
the east edge in two pairs, banks 0 and 1 facing each other across a 12 um pin
channel, as do banks 2 and 3. The tag compare is placed between the tag
channel and bank 0, the way multiplexers at the mouths of the data channels,
the multipliers and accumulators between the macros and the pin edge, and the
drain multiplexer at the pins.

``clk`` enters on the south edge at the centre. Each slice has its own tree,
which takes about 205 ps at SS from its ``clk`` pin to its flops (mean of
the midpoints of early and late arrival, slice run 14's hand-off views). The
top builds two trees from the port:

- The register tree, built by the tree builder, drives the top's flops and
  clock gates. Its gated branches are balanced against the free ones.
- The slice tree is an H-tree of BUFx12 drawn by the flow: a trunk from the
  port along the south ring and up the channel east of ``u_slice5`` to the
  middle of the spine, a branch to the centre of each half of the spine, and
  from there a leaf buffer in the spine beside each of the four slice pins of
  that half.

The slices' pins must be clocked before the mean of the top's flops by as
much as the slice's own tree takes. The flow reads that figure from the
slice's hand-off views, measures both sides after the trees are built and
adds BUFx12 repeaters at the head of the side that is early, until the two
agree within 15 ps. After the routed top's last change to a clock arrival,
the buffers ahead of each slice pin take the threshold flavour that holds
each slice instance's mean flop arrival within 40 ps of the top's at SS. With the slices' clock on a tree of its own, the tree builder
does not balance the slices as macros against the registers, which had given
1,435 delay buffers and a top clocked 3.4 ns late.

``lite_clk`` drives only the AXI4-Lite slave and the register file.

Layers and power
~~~~~~~~~~~~~~~~

Slices route M1 to M6. The top routes M1 to M7, and M8 and M9 carry power
only. Each slice has M1 and M2 rails, M5 straps over the macros that meet
the macros' M4 supply stripes, and M6 straps that are its supply pins. The
top has its own rails and M5 straps in the spine, channels and ring, M7 straps
over the whole tile that land on the slices' M6 straps, M8 straps, and M9
straps under the bumps. The slice pitch is a multiple of the M7 strap pitch,
so that all eight instances in both orientations connect alike with one grid
design. The bump map is given in the NAE tile integration notes (Bumps).

For the IR analysis each SRAM counts 1.2 mW (``fakeram_256x128``) or 0.7 mW
(``fakeram_256x64``) at full access rate, 6.2 mW per slice. The
kit's Liberty of the fakeram already states about 2.3 mW of clock and leakage
power, to which the sign-off tool adds ``power.macro_mw``. ``nae_slice``
therefore gives the tool a run-time copy of each fakeram typical view with its
power groups removed and its timing kept. The top has no SRAM of its own.

Sizes and margins
-----------------

The slice figures below come from runs 1 to 4 of the slice flow at commit
183bba0 (its run table and the run records First placement of the slice and
Slice outline and tag column). The top's figures were derived from those of
the slice before the top was placed; top runs 8 to 11 later routed it in the outline
given here (the run records Routing of the top and Top run 11). Top size gives
the top's cells as built and the tile's instances as placed.

Slice outline
~~~~~~~~~~~~~

A slice holds four ``fakeram_256x128`` of 16.72 x 84.0 um and two
``fakeram_256x64`` of 16.72 x 42.0 um. At 16 lanes the slice synthesizes to
21,367 cells, 2,598 of them flops. A synthesis at 12 lanes, made for the count
only, gave 16,381 cells. The 16-lane slice fits the outline below at the
starting utilization, so 16 lanes are built.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - macros, 4 x 1,404.5 + 2 x 702.2 um2
     - 7,022 um2
   * - standard cells at 16 lanes, after synthesis
     - 2,765 um2
   * - core needed at 52% utilization, 9,787 / 0.52
     - 18,821 um2
   * - core 130.518 x 144.18 um
     - 18,818 um2 (52.0%)
   * - outline 130.848 x 145.26 um
     - 19,007 um2

The aspect is chosen so that the tile comes out at 3:2. With the channels,
ring and spine below, ``(4w + 46) / (2h + 90) = 1.5`` and the core area give a
slice of about 130 x 144 um. The exact figures follow from the grids. The
macros' top edges must sit on the 0.048 um M4 pitch as well as on the 0.27 um
rows, so the height is 0.54 + 2.16n um, and n = 67 gives 145.26 um. The width
plus the 12 um channel must be a whole number of top-level M7 strap pitches,
each a whole number of 0.064 um M7 tracks. A strap pitch of 11.904 um (186
tracks) taken 12 times gives a slice pitch of 142.848 um and a width of
130.848 um. The core stops two rows (0.54 um) short of the north and south
edges, so that the vias of the edge rails fall inside the die, and three sites
short of the side edges, so that the rails end inside it.

The macros need 16.72 + 12 + 2 x (16.72 + 12 + 16.72) = 119.6 um of the
130.518 um core width, which leaves 10.9 um between the tag channel and bank 0
for the tag compare. They take 84 um of the 144.18 um core height, which
leaves 60.2 um between the macros and the pin edge for the lanes and the
drain.

The slice has 440 signal pins, all on the 130.848 um edge that faces the
spine. On M5 (48 nm pitch) that edge has 2,726 tracks, so the pins use about
16% of them.

Spine height
~~~~~~~~~~~~

Every west-east wire of the top runs in the spine on M4 and M6, because the
slices own M1 to M6 and M7 is vertical. At the cut beside the central block
there are about 1,320 such wires:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires
   * - pass-through bus and valid
     - 513
   * - read data to the fill buffers
     - 256
   * - result collection
     - 256
   * - broadcast and control
     - about 95
   * - port wires to the central units
     - about 200
   * - total
     - about 1,320

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 tracks per um
of spine height. After about 25% for the global router's reduction and
supply vias, 27.3 tracks per um remain. Keeping the wires to 60% of those, to
leave room for local nets and detours, needs 1,320 / (0.6 x 27.3) = 80.5 um,
so the spine is 80 um high. It holds 2,916 tracks, about 2,187 after the
reduction. A spine of 50 um would have 1,822 tracks, about 1,366 after the
reduction, and would be full.

Tile outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - direction
     - sum
     - um
   * - width, 4 slices, 3 channels, 2 ring
     - 4 x 130.848 + 3 x 12 + 2 x 5
     - 569.4
   * - height, 2 slices, spine, 2 ring
     - 2 x 145.26 + 80 + 2 x 5
     - 380.5

The ratio is 1.50. The slice pitch of 142.848 um is 12 M7 strap pitches of
11.904 um.

Top size
~~~~~~~~

The requirements planned the top's own logic at about 17,000 cells. At 16
lanes the top synthesizes to 32,398 cells besides the eight slices, 1.91 times
that estimate, and 32,398 cells is now the planned size of the top. This is
the synthesis of top run 8, on which top run 11 is built. The locked ceiling
of 34,000 cells leaves 1,602 cells for later changes.

The figures in this section are printed by ``scripts/tile_size.tcl``, which
OpenROAD runs on two threads. It reads the final databases of top run 11 and
slice run 11 and the synthesis netlists from which they were built. It fails
when a netlist names a cell that is neither one of its modules nor a cell of
the kit, when a cell belongs to no unit, or when a level does not hold its
eight slices or six SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - unit
     - flops
     - clock gates
     - inverters at flops
     - other logic
     - cells
   * - miss-status table
     - 1,518
     - 32
     - 857
     - 5,782
     - 8,189
   * - park buffer
     - 1,491
     - 33
     - 662
     - 3,341
     - 5,527
   * - fill buffers
     - 2,048
     - 16
     - 1,024
     - 2,310
     - 5,398
   * - serializer
     - 1,573
     - 5
     - 996
     - 2,435
     - 5,009
   * - pass-through
     - 1,026
     - 2
     - 1,026
     - 0
     - 2,054
   * - result collection
     - 0
     - 0
     - 0
     - 1,872
     - 1,872
   * - read master
     - 386
     - 1
     - 339
     - 523
     - 1,249
   * - register file
     - 135
     - 0
     - 83
     - 613
     - 831
   * - edge intake
     - 167
     - 2
     - 75
     - 276
     - 520
   * - AXI4-Lite slave
     - 94
     - 0
     - 94
     - 276
     - 464
   * - broadcast
     - 205
     - 0
     - 205
     - 15
     - 425
   * - row tracker
     - 73
     - 0
     - 13
     - 298
     - 384
   * - tag initialization
     - 50
     - 0
     - 44
     - 169
     - 263
   * - slot arbiter
     - 2
     - 0
     - 1
     - 173
     - 176
   * - clocks and resets
     - 7
     - 0
     - 3
     - 15
     - 25
   * - top and miss side, own cells
     - 0
     - 0
     - 0
     - 12
     - 12
   * - total
     - 8,775
     - 91
     - 5,422
     - 18,110
     - 32,398

A unit's cells include those of its submodules, so the miss-status table
contains its free-entry pick and its 32 entry clock gates. An inverter at a
flop is one whose input is the flop's QN. The clocks and resets are the lite
clock divider, the lite clock multiplexer and the three reset synchronizers.

The estimate was about half the built size. The top holds 8,775 flops, and
synthesis places an inverter on the QN of 5,422 of them. The flow maps every
flop to DFFHQN so that scan stitching can swap it, and that cell has no true
output. Flops and these inverters alone come to 14,197 cells, 84% of the
estimate, before any multiplexer, comparator or control. Six units hold 7,581
of the flops:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - unit
     - registers
     - flops
   * - miss-status table
     - 32 entries of a 26-bit source, a 3-bit degree and a valid bit (960),
       the read order of 32 x 5 bits (160), and six shadow stages of 46 bits
       (276)
     - 1,396 of 1,518
   * - park buffer
     - 32 slots of 43 bits (source 26, weight 8, degree 3, row 1, entry 5)
       and a 2-bit state (1,440), and the replay stage (51)
     - 1,491
   * - fill buffers
     - 2 buffers x 8 slices x 16 lanes x 8 bits
     - 2,048
   * - serializer
     - five places (four queue entries and the output register) of 256 data
       bits, 26 destination bits and the last flag
     - 1,415 of 1,573
   * - pass-through
     - 2 stages x 513 bits
     - 1,026
   * - broadcast
     - the central stage and four column copies of 41 bits
     - 205

The other logic, 18,110 cells, lies mostly where these registers are compared
and read. The miss-status table compares the source at M with all 32 entries
(32 x 26 bits) and reads the entry table through two 32-way multiplexers, 26
bits for the address queue and 29 for the return list. The park buffer reads
38 bits of the picked slot through a 32-way multiplexer and compares every
slot's set with the lock set and its entry with the released entry (32 x 13
bits). The fill buffers choose one of their two buffers for each of the
64 x LANES = 1,024 fill bits. The serializer loads 282 bits of its output
register from one of five sources (four queue entries and the bypass) and ors
the four column terms of 256 bits. The result collection gates the 2,048 drain
bits of the eight slices by window and ors them into those four terms. Of
these units only the fill buffers grow with LANES. The rest follows from the
32 entries and slots, the 256-bit result beat and the 513-bit pass-through.

As placed, the tile holds 292,600 instances against the requirement of about
209,000, 1.40 times. The count takes the cells, taps and end caps of the top
from the final database of top run 11, eight times those of the slice from
the final database of slice run 11, and the 48 SRAMs. Fill cells are left out.
Hold buffers are counted by the names that hold repair and the ECO rounds give
them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - top
     - slice
     - tile
   * - cells after synthesis
     - 32,398
     - 21,361
     - 203,286
   * - cells as placed
     - 60,054
     - 24,291
     - 254,382
   * - hold buffers among them
     - 15,036
     - 2,372
     - 34,012
   * - taps and end caps
     - 15,098
     - 2,884
     - 38,170
   * - SRAMs
     - 0
     - 6
     - 48
   * - instances
     - 75,152
     - 27,181
     - 292,600
   * - fill cells, not counted
     - 1,607,249
     - 252,646
     - 3,628,417

The requirement's figure equals the top's 17,000 cells and eight slices of
24,000. The slice comes close to its share, with 27,175 cells, taps and end
caps against 24,000. The top holds 75,152 instances, because synthesis gives
it twice the estimated cells, the flow adds 27,656 cells after synthesis
(15,036 of them hold buffers), and its spine, channels and ring take 15,098
taps and end caps.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the peak-workload power. The peak
workload's power is the mean over the all-hit window of ``test=workload``,
from ``FIGURE window_start_ns`` to ``FIGURE window_end_ns``, in which every
slice takes one hit edge per cycle on complementing data. The reset and the
tag initialization before the window, and the drain after it, are left out.
Static drop is linear in current, so this is 3% / 1.25 = 2.4% at the window's
power, which is what the analysis runs. The levels' drops add, so the limit is shared:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - path
     - limit
   * - ``nae_tile``
     - bumps to the slice pins
     - 1.8%
   * - ``nae_slice``
     - its pins to its cells
     - 0.6%

The slice takes the smaller share because its M6 pins are fed along their
whole length from the M7 straps above, and its own current path is short. The
sum is reported for each of the eight instances.

Verification
------------

A Python reference model implements the edge-level behaviour and the cache
(hits, misses, merges, replacement, results). The rules of the miss, fill and
replay protocol are model-checked in Murphi at the smallest size at which
requests collide: one set of 2 ways, 3 vertices, 2 miss-status entries and a
park buffer of 2 or 3 edges. ``nae_messages`` models the messages between the
slot arbiter, miss-status table, read master, fill buffers and slice tags, and
treats a message that a state does not expect as an error. ``nae_pipeline``
models the slot, slice and miss-status pipeline cycle by cycle with all its
tables, including a lookup between FILL_READ and FILL_WRITE and one core reset
together with the partners of its ports. Both check ownership (one entry and
one way per vertex), data (a lookup reads its own vertex), order and deadlock.
Their sizes, results and omissions are given in Protocol models.

The slice differs from ``nae_pipeline`` in one point. A FILL_READ of a set
with a pending pseudo-LRU update chooses its victim with the pending bits in
the slice, and with the bits read from the macro in the model. This changes
only the replacement hint, never a result.

The models led to three rules that this specification now states: the set lock
per park slot (Set lock), the fill buffer held until its FILL_WRITE has left
broadcast 2 (Reads and returns), and the close at the slice pins no earlier
than one cycle after the last hit of the row reaches M (Rows). They also show
that a FILL_READ never finds its own tag valid. Both models assert this, and
the slice keeps the cancel of the FILL_WRITE as a safeguard.

The tile testbench is written from this specification and the NAE tile
interface. Its runs are ``test=protocol`` (directed cases), ``test=deep``
(every miss-status entry and park slot in use, merges into every entry, and
replacement in full sets, each with the exact list of reads), ``test=random``
(random traffic against the model, three seeds), ``test=reset_core``,
``test=reset_lite`` and ``test=reset_both`` (each reset alone and together in
mid-traffic, at the minimum length and in every cycle of a register access),
``test=registers``, ``test=test_mode`` (register accesses and edges with
``scan_mode`` high, where the lite domain runs on ``clk`` and every SRAM is
off) and ``test=workload``. In every run the SRAM models check that each
macro's chip enable is low while ``scan_mode`` is high, from the fifth cycle
of a core reset, and for the data banks during a tag initialization and from
128 cycles after the traffic of a segment has settled. The workload is a sustained all-hit gather of
destinations with exactly 12 edges, in which each edge's features and weight
are the bitwise complement of the edge's before it. The edges alternate one
complement pair of features and one of weights, the last pair of the two
stacked short sequences of multiple controlled antirandom testing (1,024 bits
and 8 bits wide). It prints
``FIGURE hit_edges_per_kcycle N``, the hit edges taken per 1,000 cycles in
the all-hit window, which must be 1,000, and the window's bounds as
``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. Power and IR drop are
taken over that window.

The project's own checks cover what the sign-off command does not: a scan
shift through every chain of each final netlist, a four-state reset
simulation of the RTL in which no control output is unknown after the
minimum resets, flat timing of the top with its eight slice instances, the IR
drop of each slice instance at 1.25 times the workload's power against the
bump map, and the targets that the command does not measure (starting
utilization, SLVT share, clock skew and insertion across the levels).

RTL freeze
----------

The RTL was frozen at commit f0c41d9 and has changed once since, at commit
7268433, for faults F1 to F3 of the NAE tile design review. The slice's RTL is
unchanged. With the bench of commit 104b36e the twelve bench runs pass on both
levels, the mutants reach 29 of 30 and 20 of 20 at the tile and 29 of 30 and
20 of 20 at the slice, and the slice's line and branch coverage is 100%. The
tile's is 99.5% of lines (837 of 841) and of branches (370 of 372): the lite
slave's return from an address state to idle without a handshake is reached
only by a master that withdraws its valid, which AXI4 forbids, and is kept so
that such a master cannot hang the slave.

At commit f0c41d9 the eleven bench runs then defined passed on both levels, the mutants reach 26 of 30 and 19 of 20 at the tile and
26 of 30 and 18 of 20 at the slice, and line and branch coverage is 100% at
both levels. The surviving tile mutant in a broadcast column's tag register is
caught since by a segment of ``test=deep`` with source pairs whose tags differ
in one bit. The slice's whole sign-off run read this RTL and passed, and so
did the top's (the run record Top run 11). The
outlines that the 52% starting utilization of the slice gives are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - outline
     - core
   * - ``nae_slice``
     - 130.848 x 145.26 um
     - 130.518 x 144.18 um
   * - ``nae_tile``
     - 569.7 x 382.32 um
     - the die, with a ring of about 5 um

A later RTL change needs a reason from a report, a review finding or a
failing test, and is listed with it in the NAE tile review table.
