NAE tile integration notes
==========================

The NAE tile is delivered as the hardened block ``nae_tile``, which contains
eight instances of the hardened partition ``nae_slice`` (``u_slice0`` to
``u_slice7``). The chip places 16 tiles. Each tile is a rectangle of about
569 x 381 um, powered from a bump array that covers the whole tile, and routed
on M1 to M7 with M8 and M9 carrying power only. The outline is derived from the
placed slice (NAE tile specification, Sizes and margins). Top runs 8 to 11
placed and routed the top in this outline (569.7 x 382.32 um) to GDS, and the
whole sign-off run of run 11 passes. The views are not yet released: the
layout of record was built stage by stage, and the top is to be rebuilt from
a clean checkout and signed off again before release. The hand-off views are the GDS,
LEF, Liberty, netlist, SPEF and SDC of ``nae_tile``. The ports, registers and
their behaviour are specified in the NAE tile interface.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - edge
     - pins
     - interfaces
   * - north
     - 369
     - edge stream (66), AXI4 read (303)
   * - south
     - 437
     - clock, reset and test (46), result stream (285), AXI4-Lite (106)
   * - west
     - 513
     - ``pt_in_data``, ``pt_in_valid``, within the height of the spine
   * - east
     - 513
     - ``pt_out_data``, ``pt_out_valid``, within the height of the spine

North pins sit over the central channel and the two middle slices of the
north row, on M7. South pins stand at the mouths of the three channels between
the south slices, on M5 and M7: AXI4-Lite at the channel between slices 4 and
5; clock, resets, lite phase, scan, result control and ``res_data[127:0]`` at
the central channel; ``res_data[255:128]`` at the channel between slices 6
and 7.

Port budgets
------------

Delays are external delays at the tile pins, counted from the mean arrival of
the port's clock at the tile's registers. Minimum delays are 0. Every port is
timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - ports
     - clock
     - input
     - output
     - set by
   * - ``edge_valid``, ``edge_data``
     - ``clk``
     - 560 ps
     -
     - requirements
   * - ``edge_ready``
     - ``clk``
     -
     - 500 ps
     - specification
   * - ``m_axi_*`` inputs
     - ``clk``
     - 625 ps
     -
     - requirements
   * - ``m_axi_*`` outputs
     - ``clk``
     -
     - 625 ps
     - requirements
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_dest``
     - ``clk``
     -
     - 500 ps
     - requirements
   * - ``res_ready``
     - ``clk``
     - 500 ps
     -
     - specification
   * - ``pt_in_data``, ``pt_in_valid``
     - ``clk``
     - 500 ps
     -
     - requirements
   * - ``pt_out_data``, ``pt_out_valid``
     - ``clk``
     -
     - 500 ps
     - requirements
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,250 ps
     - 1,250 ps
     - requirements
   * - ``lite_phase``
     - ``clk``
     - 625 ps
     -
     - specification
   * - ``scan_in``, ``scan_out`` (``func``: no data, ``scan_en`` low)
     - ``clk``
     - 250 ps
     - 250 ps
     - specification
   * - every port in the ``shift`` mode
     - ``scan_clk``
     - 4,000 ps
     - 4,000 ps
     - specification

``scan_mode`` is constant in each mode. ``rst_n`` and ``lite_rst_n`` are
asynchronous, and the path from each pin to its synchronizers is held within
1.25 ns. The clocks are ``clk`` (1.25 ns) and ``lite_clk`` (2.5 ns, generated
inside the tile) in the ``func`` mode, and ``scan_clk`` (10 ns, on the port
``clk``) in the ``shift`` mode, each with 38 ps of setup and 8 ps of hold
uncertainty.

AXI4 read port
--------------

The read master drives only the AR and R signals listed in the NAE tile
interface. The other AR fields are constant and are tied at the interconnect's
slave port for this tile:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - field
     - value
     - meaning
   * - ARID
     - 0
     - every read uses one ID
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
system's values for an ordinary data read. The tile has no RID input and the
interconnect's RID for this port is left unconnected. The interconnect must
accept up to 32 outstanding reads on the one ID and return their beats in
order without interleaving.

AXI4-Lite port
--------------

The slave decodes a 4 KB window (12-bit addresses). It has no AWPROT or ARPROT,
and the fabric's protection signals for this port are left unconnected. The
master runs on the fabric's 400 MHz clock, whose rising edges coincide with
those of ``lite_clk`` when ``lite_phase`` is driven as below.

Interface resets
----------------

The edge stream, the AXI4 read port and the result stream belong to the core
reset domain. Their partners must be reset with ``rst_n``, from the same
reset source and for at least as long, because a read in flight or a result
cut short cannot be recovered from one side.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - partner
     - behaviour required across a core reset
   * - edge source
     - Drops its valid. After the reset it starts with the first edge of a
       destination and resends every destination that had not sent its
       result.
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

lite_phase
----------

``lite_phase`` carries the phase of the fabric's 400 MHz clock into the core
domain. It must be high in the core cycle that ends at each rising edge of the
fabric clock and low in the other, with the waveform given in the NAE tile
interface (Clocks), and it must keep running through both resets. Every tile
of the chip receives the same waveform, so that every tile's ``lite_clk`` has
the fabric's phase and one fabric clock meets the 1,250 ps budgets of all 16
tiles.

Where the fabric clock is made by a toggle register on ``clk``, the input of
that register is high in exactly the cycle before the fabric clock rises and
is the waveform required. If ``lite_phase`` is distributed through pipeline
registers on ``clk``, each register delays it by one cycle and so inverts its
phase. The number of stages from the source to the tile pin must therefore be
even, or the source must be taken from the other phase.

The register that samples ``lite_phase`` (the clock divider's flop) is clocked
ahead of the tile's mean clock arrival on purpose, so that the AXI4-Lite
registers behind the clock mux and the lite clock tree are clocked at the
core's mean. Its input is therefore timed against that register's own clock
pin, not the mean: the Liberty views of ``nae_tile`` carry its setup and hold
arcs, and in top run 9 the divider's clock pin arrived about 0.37 ns before
the mean at SS. The core reset synchronizer's output stage is clocked early
too; ``rst_n`` reaches it only as an asynchronous assertion.

Pass-through
------------

The dense-transform neighbour's 512-bit result bus and its valid cross the
tile from west to east through two register stages in the spine. Its latency
is exactly two cycles of ``clk``, with no stall and no ready. The stages have
no reset and keep streaming through a core or AXI4-Lite reset of this tile, so
the neighbour and the NoC router must reset their own ends of the bus.
``pt_out_valid`` is undefined until two cycles of ``clk`` after
``pt_in_valid`` is driven. In the ``shift`` mode the stages are on the scan
chains, and ``pt_out_valid`` and ``pt_out_data`` toggle with scan data, so the
router must ignore them in that mode.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - chains
     - route
   * - 0 to 15
     - chains ``2s`` and ``2s+1`` through ``u_slice<s>``, s = 0 to 7
   * - 16 to 19
     - top logic
   * - ports
     - ``scan_in[c]`` and ``scan_out[c]`` for chain ``c``

In the ``shift`` mode the tester drives ``scan_mode`` = 1, ``scan_en`` = 1,
``scan_clk`` on ``clk``, and holds ``rst_n`` and ``lite_rst_n`` high.
``scan_mode`` selects ``clk`` for the AXI4-Lite domain, bypasses the reset
synchronizers and disables the SRAMs. In the ``func`` mode ``scan_mode`` and
``scan_en`` must be 0. The chain lengths are reported by the scan insertion
of each level.

Bumps
-----

The bumps lie on a 50 um grid from (25 um, 25 um) at the die's lower left
corner. Column ``i`` is at ``x = 25 + 50i`` um and row ``j`` at
``y = 25 + 50j`` um. A bump is VDD where ``i + j`` is even and VSS elsewhere,
so the corner bump at (25 um, 25 um) is VDD. Each bump has a 16 um square pad
centred on its grid point, which lands on the M9 straps of its net.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - outline 569.4 x 380.5 um (derived)
     - count
   * - columns (x = 25 to 525 um)
     - 11
   * - rows (y = 25 to 375 um)
     - 8
   * - VDD bumps
     - 44
   * - VSS bumps
     - 44

The count follows the final outline. At 380.5 um the pads of the top row
(y = 375 um) reach 2.5 um beyond the north edge, so the chip's bump map must
either accept that overhang or leave the row off this tile. This is not yet
settled.

The static IR drop of the tile is held to 1.8% from the bumps to the slice
pins and 0.6% inside a slice, at the workload's power. Drop in the package
and bumps is outside this budget.
