NAE tile interface
==================

The NAE tile (``nae_tile``) takes a stream of weighted edges, gathers the INT8
features of each source vertex from its vertex cache or over its AXI4 read
port, and sends one sum of 128 features per destination on its result stream.
Control, status and error bits sit in a register file behind an AXI4-Lite
slave. The 512-bit result bus of the neighbouring dense-transform tile crosses
the tile with a fixed latency of two cycles. The tile is built from eight
copies of the partition ``nae_slice`` and a top level that holds the shared
logic. The internal design is described in the NAE tile specification.

In this document a cycle is a cycle of ``clk``. A transfer on a valid/ready
port takes place at a rising edge of its clock at which valid and ready are
both high. Bit ranges are written [msb:lsb], and signed values are two's
complement.

Ports of nae_tile
-----------------

The ports are listed in their order in the module. Every input and output of
the core and lite domains is sampled or launched on the rising edge of the
clock given in the table.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 800 MHz in the ``func`` mode, scan shift clock in ``shift``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``lite_rst_n``
     - in
     - async
     - AXI4-Lite domain reset, active low
   * - ``lite_phase``
     - in
     - ``clk``
     - phase of the fabric's 400 MHz clock, see Clocks
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable
   * - ``scan_mode``
     - in
     - static
     - 1 in the ``shift`` mode, 0 in ``func``
   * - ``scan_in[19:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - ``clk``
     - scan chain outputs (0 in the RTL, driven by the chains after stitching)
   * - ``edge_valid``
     - in
     - ``clk``
     - an edge word is offered
   * - ``edge_ready``
     - out
     - ``clk``
     - the tile takes the offered word
   * - ``edge_data[63:0]``
     - in
     - ``clk``
     - edge word
   * - ``m_axi_araddr[39:0]``
     - out
     - ``clk``
     - byte address of a vertex record
   * - ``m_axi_arvalid``
     - out
     - ``clk``
     - read address valid
   * - ``m_axi_arready``
     - in
     - ``clk``
     - read address ready
   * - ``m_axi_rdata[255:0]``
     - in
     - ``clk``
     - read data beat
   * - ``m_axi_rresp[1:0]``
     - in
     - ``clk``
     - read response of the beat
   * - ``m_axi_rlast``
     - in
     - ``clk``
     - last beat of a read
   * - ``m_axi_rvalid``
     - in
     - ``clk``
     - read data valid
   * - ``m_axi_rready``
     - out
     - ``clk``
     - read data ready
   * - ``res_valid``
     - out
     - ``clk``
     - a result beat is offered
   * - ``res_ready``
     - in
     - ``clk``
     - the sink takes the beat
   * - ``res_data[255:0]``
     - out
     - ``clk``
     - result beat
   * - ``res_last``
     - out
     - ``clk``
     - last beat (beat 11) of a destination
   * - ``res_dest[25:0]``
     - out
     - ``clk``
     - destination of the beat, the same on all 12 beats
   * - ``s_axil_awaddr[11:0]``
     - in
     - ``lite_clk``
     - write address
   * - ``s_axil_awvalid``
     - in
     - ``lite_clk``
     - write address valid
   * - ``s_axil_awready``
     - out
     - ``lite_clk``
     - write address ready
   * - ``s_axil_wdata[31:0]``
     - in
     - ``lite_clk``
     - write data
   * - ``s_axil_wstrb[3:0]``
     - in
     - ``lite_clk``
     - write byte strobes
   * - ``s_axil_wvalid``
     - in
     - ``lite_clk``
     - write data valid
   * - ``s_axil_wready``
     - out
     - ``lite_clk``
     - write data ready
   * - ``s_axil_bresp[1:0]``
     - out
     - ``lite_clk``
     - write response
   * - ``s_axil_bvalid``
     - out
     - ``lite_clk``
     - write response valid
   * - ``s_axil_bready``
     - in
     - ``lite_clk``
     - write response ready
   * - ``s_axil_araddr[11:0]``
     - in
     - ``lite_clk``
     - read address
   * - ``s_axil_arvalid``
     - in
     - ``lite_clk``
     - read address valid
   * - ``s_axil_arready``
     - out
     - ``lite_clk``
     - read address ready
   * - ``s_axil_rdata[31:0]``
     - out
     - ``lite_clk``
     - read data
   * - ``s_axil_rresp[1:0]``
     - out
     - ``lite_clk``
     - read response
   * - ``s_axil_rvalid``
     - out
     - ``lite_clk``
     - read data valid
   * - ``s_axil_rready``
     - in
     - ``lite_clk``
     - read data ready
   * - ``pt_in_data[511:0]``
     - in
     - ``clk``
     - pass-through bus from the west neighbour
   * - ``pt_in_valid``
     - in
     - ``clk``
     - its valid
   * - ``pt_out_data[511:0]``
     - out
     - ``clk``
     - pass-through bus to the east (NoC router)
   * - ``pt_out_valid``
     - out
     - ``clk``
     - its valid

The AXI4 read port has no ID, length, size, burst, lock, cache, protection or
QoS signals, and the AXI4-Lite slave has no protection signals. Their values
are fixed at integration (NAE tile integration notes, AXI4 read port).

Edge stream
-----------

An edge word carries one edge of the adjacency.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [63]
     - last
     - 1 on the last edge of a destination
   * - [62:60]
     - degree
     - degree priority hint of the source, unsigned (7 is kept longest)
   * - [59:52]
     - weight
     - signed INT8 edge weight
   * - [51:26]
     - source
     - source vertex number
   * - [25:0]
     - destination
     - destination vertex number

``edge_ready`` is driven from a register and never depends on ``edge_valid``
in the same cycle. The source must hold ``edge_data`` stable and keep
``edge_valid`` high until the word is taken. Every accepted word increments
EDGE_COUNT.

A destination is a run of consecutive accepted edges with the same
destination number, ended by an edge whose last flag is 1. The first edge
after that opens a new destination, even if it has the same number as the one
before, and that destination gets a result of its own. A destination of one
edge (last set on its first edge) is allowed.

If an edge carries a different destination number from the open destination,
and the open destination has not seen its last flag, the open destination is
closed as if its previous edge had carried the last flag, and ERROR.PROTOCOL is
set. The edge then opens a new destination. The closed destination sends the
result of the edges it received.

``edge_ready`` is low in these cases:

* while the core domain is in reset, and during the tag initialization that
  follows every core reset
* while the miss resources are exhausted (see Ordering and shared resources)
* while the edge held at the intake would open a destination and both
  accumulator rows are in use
* during a flush, apart from the edges of a destination that is already open
  and at most two other edges (see Flush)

After ``rst_n`` rises, ``edge_ready`` stays low for at least 256 cycles and
rises no later than 272 cycles after the first rising edge of ``clk`` at which
``rst_n`` is high.

AXI4 read port
--------------

The tile reads a vertex record when a lookup misses and no read for that
source is in flight. The record of vertex ``v`` is 128 bytes at
``araddr = (base + v * 128) mod 2^40``, where ``base`` is the active feature
base (see Registers). ``m_axi_araddr[6:0]`` is always 0. Every read is one
INCR burst of four beats of 32 bytes with ID 0.

Byte ``j`` of the record is feature ``j`` of the vertex, a signed INT8 value.
Beat ``k`` (k = 0 to 3) carries record bytes ``32k`` to ``32k+31``, byte ``j``
of the beat in ``m_axi_rdata[8j+7:8j]``.

The port follows the AXI4 handshake rules. ``m_axi_arvalid`` stays high with a
stable address until ``m_axi_arready`` is high, and every AR transfer
increments READ_COUNT. The tile issues at most 32 reads that have not yet
returned their last beat. The interconnect must return the beats of the
tile's reads in the order of their AR transfers, without interleaving, which
AXI4 requires for reads of one ID. ``m_axi_rready`` can be low for any number
of cycles. It is low while the core domain is in reset.

A beat whose ``m_axi_rresp`` is not OKAY (00) sets ERROR.READ. The tile does
not retry. The record is written into the cache as received, and the edges
waiting for it are completed with that data. Results that used such a record
are not valid. A flush removes the record from the cache.

The tile counts four beats per read and ends a record on its own count.
``m_axi_rlast`` must be 1 on the fourth beat and 0 on the others. A beat on
which ``m_axi_rlast`` differs from the count sets ERROR.READ.

Result stream
-------------

The result of a destination is the sum, for each feature ``f`` from 0 to 127,
over all edges of the destination, of ``feature[source][f] * weight``. The
products are 16-bit signed values and the sum is kept in 24 bits, signed, and
wraps modulo 2^24. The result does not depend on the order in which edges
hit or miss.

A result is 3,072 bits, with the sum of feature ``f`` in bits
``[24f+23:24f]``. It leaves as 12 beats, and beat ``b`` (b = 0 to 11) carries
result bits ``[256b+255:256b]`` on ``res_data``. ``res_dest`` carries the
destination number on all 12 beats and ``res_last`` is 1 on beat 11 only.
``res_valid`` stays high with stable data until ``res_ready`` is high.
``res_ready`` may be low for any number of cycles, and the tile then stalls
without losing a beat.

Results leave in the order in which the destinations were opened at the edge
port.

A lone edge is an edge with its last flag set, accepted in cycle 1 while the
tile is idle, whose source is resident in the cache, with ``res_ready`` high.
Its first result beat is offered (``res_valid`` high) in cycle 13, which is 12
rising edges of ``clk`` after the edge was accepted. Its twelve beats occupy
cycles 13 to 24.

While every lookup hits and ``res_ready`` is high, destinations of 12 or more
edges are accepted at one edge per cycle, and their results leave without an
idle cycle between the last beat of one destination and the first beat of the
next whenever that next result is complete.

While every lookup hits, the first beat of a result is offered 12 cycles after
the destination's last edge is accepted, or in the cycle after the previous
result's last beat if that is later. A complete result follows the previous
one without an idle cycle, also after ``res_ready`` has been low.

Pass-through
------------

``pt_out_valid`` in cycle ``n + 2`` equals ``pt_in_valid`` in cycle ``n``,
and ``pt_out_data`` in cycle ``n + 2`` equals ``pt_in_data`` in cycle ``n``
whenever ``pt_in_valid`` was 1. ``pt_out_data`` changes only in a cycle in
which ``pt_out_valid`` is 1. The two stages have no reset and run
through both resets, so a core reset loses no word. After power-up
``pt_out_valid`` is undefined until two cycles of ``clk`` have passed with a
defined ``pt_in_valid``. In the ``shift`` mode the stages are part of the
scan chains and their outputs carry scan data.

AXI4-Lite slave
---------------

The slave handles one access at a time. A write is accepted when both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and ``s_axil_awready`` and
``s_axil_wready`` are then high together for one cycle. A read is accepted by
``s_axil_arready`` high for one cycle. If a read address and a write address
and data are valid in the same cycle while the slave is idle, the read is
accepted first and the write after the read response has been taken. The
slave chooses at a rising edge of ``lite_clk`` at which it is idle, from the
valids present at that edge, so a read that becomes valid after a write has
been chosen waits for that write's response. A master
that keeps ``s_axil_arvalid`` high without a break can delay a waiting write
for as long as it does so.

``s_axil_bvalid`` rises only after the register has been updated in the core
domain, so a read accepted after the write response returns the written value.
``s_axil_rdata`` holds the value of the register in the core cycle in which
the read was performed. ``s_axil_bvalid`` and ``s_axil_rvalid`` stay high
until ``s_axil_bready`` or ``s_axil_rready`` is high. When neither domain is in
reset, the response is offered within 8 cycles of ``lite_clk`` after the
address was accepted. No new address is accepted until the response of the
access before it has been taken.

``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are ignored. ``s_axil_wstrb``
selects the bytes that a write changes, and a byte whose strobe is 0 keeps its
value. Responses are OKAY (00) or SLVERR (10).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - outcome
   * - read of a mapped register
     - register value, OKAY
   * - write of an RW or W1C register
     - strobed bytes written, OKAY
   * - write of an RO register
     - ignored, OKAY
   * - read of CONTROL
     - 0, OKAY
   * - read of an unmapped offset (0x020 to 0xFFF)
     - 0, SLVERR
   * - write of an unmapped offset
     - ignored, SLVERR
   * - access accepted but not yet acknowledged when a core reset starts
     - read data 0, SLVERR (see Resets)

Registers
---------

Registers are 32 bits wide at byte offsets, live in the core domain and are
reset to 0 by the core reset. Bits not named in the table read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 9 19 11 61

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - {8'h4E, 8'h41, 8'h45, LANES[7:0]}, which reads 0x4E414510 for 16 lanes
   * - 0x004
     - CONTROL
     - WO
     - bit 0 FLUSH: writing 1 starts a flush. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - bit 0 INIT: the tag initialization is running. Bit 1 FLUSH: a flush is
       pending or running. Bit 2 IDLE: no destination is open or waiting to
       send, no result beat is waiting, and no miss-status entry or parked
       edge is in use. IDLE is also 1 during a tag initialization, and a read
       accepted after the last result beat has been taken sees it at 1.
   * - 0x00C
     - ERROR
     - R/W1C
     - bit 0 PROTOCOL: a destination changed without a last flag. Bit 1
       MISMATCH: the hit flags of the eight slices differed on a lookup. Bit 2
       READ: a read beat had a response other than OKAY, or its
       ``m_axi_rlast`` differed from the beat count.
   * - 0x010
     - FEATURE_BASE_LO
     - RW
     - bits [31:7]: next feature base [31:7]. Bits [6:0] read 0.
   * - 0x014
     - FEATURE_BASE_HI
     - RW
     - bits [7:0]: next feature base [39:32]
   * - 0x018
     - EDGE_COUNT
     - RO
     - edges accepted at the edge port since the core reset, wraps at 2^32
   * - 0x01C
     - READ_COUNT
     - RO
     - AR transfers since the core reset, wraps at 2^32

ERROR bits are sticky. Writing 1 to a bit in a strobed byte clears it, and
writing 0 leaves it. If an error event and a clear of the same bit happen in
the same core cycle, the bit stays 1.

FEATURE_BASE_HI and FEATURE_BASE_LO hold the next feature base. The active
base, which forms every read address, is loaded from them at the start of
every tag initialization, that is after every core reset and in every flush.
Writing FEATURE_BASE alone changes no read. Because the core reset clears both
registers, the active base after a core reset is 0. To use another table,
software writes FEATURE_BASE_LO and FEATURE_BASE_HI and then CONTROL.FLUSH.

Flush
-----

A flush empties the vertex cache and loads the active feature base. It starts
when CONTROL is written with bit 0 set in a strobed byte 0, and runs in this
order:

#. STATUS.FLUSH becomes 1. A read accepted after the write response sees it
   at 1 until the intake reopens.
#. The intake opens no new destination. Edges of a destination that is open
   (its last edge not yet accepted) are still accepted. Any other edge, from
   the first edge of a new destination on, is held in the intake, which holds
   at most two edges. ``edge_ready`` is otherwise low.
#. The flush waits until every open destination has received its last edge,
   closed and sent its last result beat, and no miss-status entry, parked
   edge or read is in use.
#. The active base is loaded and the tag initialization runs for 256 cycles
   with STATUS.INIT at 1.
#. The intake reopens and STATUS.FLUSH returns to 0 in the same cycle. The
   held edges are then processed first.

On a tile with nothing pending, the intake reopens at most 272 cycles after
the write address is accepted.

The flush divides the stream between two consecutive destinations. Every edge
of a destination before the division is computed with the old table, and
every edge of a destination after it with the new one. A destination whose
first edge is accepted after the write response is after the division, unless
a destination change without a last flag opened it (see below). A
destination whose first edge was accepted before the write address is before
it. For the destinations in between, the side is free.

A flush waits as long as an open destination lacks its last edge. An edge
whose destination differs from the open one closes it by the protocol rule
(Edge stream) and sets ERROR.PROTOCOL. That edge is not held. It opens a
destination that is computed with the old table, and the flush waits for the
last edge of that destination as well.

A write of CONTROL.FLUSH while STATUS.FLUSH is 1 is ignored and answered OKAY.
A write while only the tag initialization after a core reset is running
starts a flush, which runs a second initialization after the first.

Clocks
------

``clk`` is the core clock (1.25 ns, 800 MHz). ``lite_clk`` is made inside the
tile by a register on ``clk`` whose input is ``lite_phase``, so it follows
``lite_phase`` one edge of ``clk`` later. The integrator drives ``lite_phase``
with this waveform, and must keep it running through both resets:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - core cycle
     - n
     - n+1
     - n+2
     - n+3
   * - fabric 400 MHz clock rises at the end of the cycle
     - yes
     - no
     - yes
     - no
   * - ``lite_phase``
     - 1
     - 0
     - 1
     - 0
   * - ``lite_clk``
     - 0
     - 1
     - 0
     - 1

``lite_clk`` therefore rises at each rising edge of the fabric clock, delayed
by the register's clock-to-output time, and has a period of 2.5 ns and a duty
cycle of 50%. The AXI4-Lite ports are timed against ``lite_clk``. In the
``shift`` mode ``lite_clk`` is replaced by ``clk``.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
synchronizer in its own domain, so the logic leaves reset two rising edges of
its clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum low time
     - effect at the ports
   * - ``rst_n`` alone
     - 8 cycles of ``clk`` (10 ns)
     - ``edge_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``res_valid``
       fall with ``rst_n``, so they are low at every rising edge of ``clk``
       from the first one after ``rst_n`` falls until the tag initialization
       ends. Reads in flight, parked edges, open destinations and a result
       cut short are dropped, and the registers return to 0.
       The AXI4-Lite slave sees the core reset at the third rising edge of
       ``lite_clk`` after ``rst_n`` falls (the fourth if ``rst_n`` falls
       within the setup and hold window of a ``lite_clk`` edge). Its ready
       outputs come from registers, so an address can be taken up to that
       edge, and from then on no address is taken until the sixth rising
       edge of ``lite_clk`` after ``rst_n`` rises. An access the slave took
       whose acknowledge has not arrived is answered with SLVERR and read
       data 0, offered from the next edge. The pass-through continues.
   * - ``lite_rst_n`` alone
     - 4 cycles of ``lite_clk`` (10 ns)
     - All ready and valid outputs of the AXI4-Lite slave are low. An access
       in progress is cancelled and gets no response. A write that the core
       domain had already performed stays performed. The core domain and all
       other ports keep working.
   * - both
     - both of the above
     - Both effects.

The edge source, the AXI4 interconnect port and the result sink belong to the
core reset domain and must be reset together with ``rst_n`` (NAE tile
integration notes, Interface resets). The tile does not recover a read in
flight or a partial result across a core reset on one side only.

After ``rst_n`` rises, the AXI4-Lite slave can accept an address again from
the sixth rising edge of ``lite_clk``, which is after the core domain has left
reset. An access presented in the first cycle after either reset ends waits
with its ready low until the slave can take it, and then completes normally
with OKAY.

Test mode
---------

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift``
mode ``scan_mode`` is 1, ``scan_en`` is 1, ``clk`` carries the scan clock
(10 ns), ``rst_n`` and ``lite_rst_n`` are held high, and ``lite_phase`` is
ignored. ``scan_mode`` routes ``clk`` to the AXI4-Lite domain, bypasses the
three reset synchronizers and disables the SRAMs. Chains ``2s`` and ``2s+1`` run
through slice ``s`` (s = 0 to 7), and chains 16 to 19 through the top. The
chain lengths are fixed by the scan insertion and reported by the flow.

Ordering and shared resources
-----------------------------

The table gives the outcome wherever two requests meet on one address or
resource. Where the order is free, the result at the ports does not depend on
it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests that meet
     - outcome
   * - two misses to one source
     - The first miss allocates an entry and issues one read. Every later
       miss to that source, however close behind (the next cycle included),
       waits on the same entry until the fill. The tile never issues a second
       read for a source while a read for it is in flight.
   * - misses to different sources in one set
     - Each allocates its own entry and read. Fills are written in the order
       of the reads. A fill to a set waits while the edges of an earlier fill
       to that set have not all been issued as replays, so every edge that
       waited for a fill hits on its replay.
   * - a fill against lookups in flight
     - A lookup that reaches the cache before the fill writes it misses and
       waits on the fill's entry. A lookup behind the fill hits the new data.
       A lookup of the vertex that the fill evicts reads its old data if it
       reaches the cache first, and otherwise misses and issues a new read.
   * - replays against new edges
     - Replays go first. The order in which the edges of one destination are
       added is free. A destination closes only after all its replays have
       been added.
   * - more misses than resources
     - An edge is counted from the moment it leaves the intake until it is
       added, in flight or parked. At 32 the intake passes no further edge
       on, and ``edge_ready`` falls once its two places are full. The stalled
       edges are taken later, and no edge is dropped.
   * - a third destination while two are in the rows
     - Its first edge waits at the intake (``edge_ready`` low) until the
       older destination's row has been handed to the drain.
   * - choice of the way a fill replaces
     - Fixed by the replacement rule of the specification. Because
       pseudo-LRU updates depend on slot timing, the sequence of reads is not
       fixed by the edge stream alone. Results do not depend on it.
   * - two AXI4-Lite accesses to one register
     - Performed one at a time in the order accepted. A read accepted after a
       write response returns the written value.
   * - AXI4-Lite read and write valid in one cycle
     - The read is performed first and returns the value before the write.
   * - write of FEATURE_BASE during traffic
     - No effect on traffic until the next tag initialization (flush or core
       reset).
   * - write of CONTROL.FLUSH during traffic
     - As in Flush, which gives the destinations that use the old table.
   * - write of CONTROL.FLUSH during a flush
     - Ignored, OKAY. One flush runs.
   * - error event against a W1C clear of ERROR
     - The bit stays 1.
   * - read of EDGE_COUNT or READ_COUNT during traffic
     - Returns the count at the core cycle in which the read is performed.
       Which of the edges or reads of neighbouring cycles it includes is free.
   * - core reset during an AXI4-Lite access
     - As in Resets. The access is answered with SLVERR unless its
       acknowledge arrived first. The reset returns the registers to 0 in
       either case.
   * - AXI4-Lite reset during an access
     - No response. A write may or may not have been performed, and software
       reads the register back to find out.

Ports of nae_slice
------------------

``nae_slice`` holds 16 features (lanes) of every cached vertex, its own copy of
the tags, and the multiply-accumulate lanes of two accumulator rows. Slice
``s`` holds features ``16s`` to ``16s+15``, and lane ``l`` is feature
``16s+l``. Every input is registered at the pins and every output comes from a
register. The ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - the tile's synchronized core reset, synchronous, active low, registered
       once more inside
   * - ``scan_en``
     - in
     - scan shift enable, test enable of the clock gates
   * - ``scan_mode``
     - in
     - disables the SRAMs (chip enable low)
   * - ``scan_in[1:0]``
     - in
     - chain inputs (not read in the RTL)
   * - ``scan_out[1:0]``
     - out
     - chain outputs (0 in the RTL)
   * - ``op_code[2:0]``
     - in
     - 0 NOP, 1 LOOKUP, 2 FILL_READ, 3 FILL_WRITE, 4 INIT, 5 to 7 act as NOP
   * - ``op_set[7:0]``
     - in
     - set of the vertex (``source[7:0]``)
   * - ``op_tag[17:0]``
     - in
     - tag of the vertex (``source[25:8]``)
   * - ``op_degree[2:0]``
     - in
     - degree priority written by FILL_WRITE
   * - ``op_row``
     - in
     - accumulator row of a LOOKUP
   * - ``op_weight[7:0]``
     - in
     - signed weight of a LOOKUP
   * - ``fill_data[127:0]``
     - in
     - the slice's 16 features of the vertex, lane ``l`` in bits
       ``[8l+7:8l]``, at the pins in the same cycle as FILL_WRITE
   * - ``close_valid``
     - in
     - close the row named by ``close_row``
   * - ``close_row``
     - in
     - row to close
   * - ``drain_select[1:0]``
     - in
     - window of the drain register, 0 to 2 (3 is not used)
   * - ``drain_data[255:0]``
     - out
     - ``{chunk[sel+1], chunk[sel]}`` of the drain register, where chunk ``k``
       is drain bits ``[128k+127:128k]`` and chunk 3 reads 0
   * - ``hit``
     - out
     - the LOOKUP found its tag valid in the set
   * - ``hit_way[1:0]``
     - out
     - way of the hit

Widths are given for LANES = 16 (``fill_data[8*LANES-1:0]``,
``drain_data[16*LANES-1:0]``).

Operations of nae_slice
-----------------------

An operation is at the pins in cycle ``P``. It is in S0 (the operation
register, which drives the macros) in ``P+1`` and in S1 (tag compare) in
``P+2``. The slice accepts one operation per cycle, every cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - operation
     - effect
   * - NOP
     - none, apart from writing a pending pseudo-LRU update (specification,
       Slice)
   * - LOOKUP
     - Reads the set. ``hit`` and ``hit_way`` for it are at the outputs in
       cycle ``P+3``. On a hit, the 16 features of the way times ``op_weight``
       are added into row ``op_row`` at the end of cycle ``P+5``. A miss adds
       nothing.
   * - FILL_READ
     - Reads the set and registers the victim way and the merged tag words at
       the end of ``P+2``. The victim choice uses the pseudo-LRU bits of a
       pending update of the set, if there is one. If the tag is already
       valid in the set, the next FILL_WRITE writes nothing.
   * - FILL_WRITE
     - Must follow its FILL_READ by exactly two cycles at the pins. Writes
       ``fill_data`` into the victim's data bank and both tag words (tag
       valid, ``op_degree``, pseudo-LRU pointing away from the victim) at the
       end of ``P+1``. A lookup at the pins in ``P-1`` or earlier reads the old
       contents, and one at ``P+1`` or later the new.
   * - INIT
     - Writes both tag words of ``op_set`` to zero (all ways invalid, degree
       0, pseudo-LRU bits 0) at the end of ``P+1``.

A LOOKUP at the pins in the cycle between a FILL_READ and its FILL_WRITE is
allowed and reads the old contents. ``hit`` and ``hit_way`` are not used for
operations other than LOOKUP. All eight slices receive the same operations and
must report the same ``hit`` for every LOOKUP.

When ``close_valid`` is at the pins in cycle ``C``, the drain register takes
the row at the end of ``C+1`` and the row is cleared at the end of ``C+1``.
The last product of the closed row must be added by the end of ``C``, and no
product may be added to that row at the end of ``C+1``. Products of the next
destination of that row may be added from the end of ``C+2``.

``drain_data`` shows, in cycle ``D+2``, the window selected by
``drain_select`` at the pins in cycle ``D``, read from the drain register as
it is during ``D+1``. A window of a closed row can be read from ``D = C+1`` on.
The drain register can take the next row (close at the pins in ``C'``) once
the last window of the row before has been selected, that is for
``C' >= D_last``. The top tracks whether the drain register is free.
