First placement of the top
==========================

Runs 1 to 3 of ``runs.csv`` took the first synthesis of ``nae_tile`` through
floorplan, power grid, scan swap, global placement, repair and detailed
placement, with the eight slices as hardened blocks. The slice views were
written from the placed slice (``6_placed.odb``, ideal clocks), so every
figure here is an estimate that rests on an abstract. Timing is at the slow
corner with ideal clocks and placement parasitics.

Synthesis and floorplan
-----------------------

The top synthesized to 32,186 cells of its own besides the eight slices, of
which 8,652 are flops. That is about twice the specification's estimate of
17,000 and within the locked ceiling of 34,000. The miss-status table (8,145
cells), the serializer (6,723) and the park buffer (5,356) make up most of it.

The floorplan script derives the spine from the west-east wires at the cut
beside the central block::

    pass-through               513
    read data                  256
    result collection          256
    broadcast and control      110
    north and south ports      201
    total                     1336 wires
    spine 81.54 um: 2972 M4 and M6 tracks, 60% used after the router's adjustment
    die 569.700 x 382.320 um, aspect 1.49

Result collection across the spine
----------------------------------

After run 1 the nets that cross the spine were counted from the placed pins.
The cut between slice columns 2 and 3 carried 2,603 nets, against 1,182 on the
west side. Grouped by name, 842 were ``drain_data`` and 843 serializer nets::

    843 u_serializer/_n_
    842 drain_data
    475 u_pass_through/_n_
    181 u_serializer/beat_data

The drain windows of the east slices travelled to gates near the center. Run 2
gave the first gates on each drain port to the region beside their slice, and
the count fell only to 1,806 at that channel. A net of ``u_slice3`` showed why::

    net drain_data\[869\]
      u_serializer/_07756_ AO22x1_ASAP7_75t_L 235.306 158.738 group slice5
      u_serializer/_06683_ AO22x1_ASAP7_75t_R 380.402 159.652 group slice6

Synthesis restructures the or-tree of the result collection, and an AO22 takes
the windows of two slices in different columns, so the last region named won
the gate. Run 3 anchors only gates whose drain inputs all come from one slice.
With that the channels carry about the planned figure, while the middle
channel also counts the central block's own nets. The tree itself is not kept
per column by the netlist, so the central block still receives most of the
2,048 drain bits. Keeping each column's term in its own module, which the
hierarchical synthesis keeps whole, would hold it beside its column.

Scan inputs and repair
----------------------

Run 2 tied every SI pin to one TIELO cell. Its repair stage buffered 3,669 nets
with 8,501 buffers and ran for about an hour before setup repair::

    [INFO RSZ-0034] Found 3683 slew violations.
    [INFO RSZ-0038] Inserted 8501 buffers in 3669 nets.
    [INFO RSZ-0094] Found 8 endpoints with setup violations.

Setup repair then took the eight endpoints from -238.8 ps to +13.8 ps, and
detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 107 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failing cells were serializer gates and repair buffers that global
placement had put inside the central regions without being members. The
legalizer treats a region as a fence. The repair stage now removes the groups
and regions before legalizing, since their cells are already in place. The
scan stage connects SI to the flop's own output until stitching, and the
repair stage keeps ``scan_en`` and ``scan_mode`` held, so their trees are not
built yet.

Results
-------

Run 3 is the placed top of record. Its setup repair worked on eight endpoints,
all on the synchronized core reset, and took them from -157.8 ps to +12.6 ps
before legalization::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -157.785 |    -2720.7 |     -483.1 |      8 | res_valid
    final |       0 |      27 |        1 |      0 |     0 |    +0.0% |   12.595 |    -2500.0 |        0.0 |      0 | u_slice0/scan_in[1]

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup WNS after repair (ps)
     - 13.8 before legalization
     - 1.9
   * - setup TNS (ps)
     - 0.0 before legalization
     - 0.0
   * - hold WNS, ideal clocks (ps)
     - not measured
     - -0.7
   * - buffers from repair_design
     - 8,501 in 3,669 nets
     - 7,221 in 3,236 nets
   * - detailed placement
     - 107 cells failed
     - legal
   * - nets across the channel between columns 0 and 1
     - 1,278
     - 1,175
   * - nets across the channel between columns 2 and 3
     - 1,806
     - 1,229
   * - nets across the middle channel (central block included)
     - 2,569
     - 2,497
   * - top instances (logic cells, taps and endcaps)
     - not legal
     - 56,302 (41,204 and 15,098)
   * - SLVT share of the logic cells
     - not measured
     - 21.7%
   * - tile instances, with 24,276 in each slice
     - not legal
     - 250,510

The channels between slice columns carry 1,175 and 1,229 nets against 2,972 M4
and M6 tracks in the 81.54 um spine, close to the 1,336 wires from which the
floorplan derived its height. The tile holds 250,510 instances, against about
209,000 in the specification, because the top has twice its estimated cells.
``signoff run --early`` on the placed database passed lock, placement (taps),
sdc, constrained and exceptions.

The ten worst setup paths of run 3 start at the core reset synchronizer or at a
port. The worst one runs from ``u_core_reset_sync/u_second`` on the south edge
through the tile-wide buffer tree of the synchronized reset to the AND gate that
masks ``m_axi_arvalid`` on the north edge::

    u_core_reset_sync/_6_/Y (OA21x2_ASAP7_75t_SL)        85.0
    load_slew4013/Y (BUFx6f_ASAP7_75t_SL)               395.6
    _01_/Y (AND2x2_ASAP7_75t_SL)                        434.8
    output959/Y (BUFx3_ASAP7_75t_SL)                    584.5
    m_axi_arvalid (out)                                 585.1
    data required time                                  587.0
    slack (MET)                                           1.9

``edge_ready``, ``res_valid`` and ``m_axi_rready`` follow with 31.5 to 39.5 ps.
These four outputs are the only ones not driven straight from a register. A
copy of the synchronized reset registered beside each port, or a valid
register that clears on reset, takes the reset tree out of these paths.

After repair 8,747 pins still exceed the 320 ps slew limit. All but a dozen are
SE pins on the unbuffered ``scan_en`` net. The rest are the ``scan_mode`` net
and two tie cells in the serializer that drive eight buffers each
(``u_serializer/_11186_``), which the resizer does not repair because they
carry a constant.

What was not checked
--------------------

A global route of run 3 for its congestion table had not finished after 25
minutes, so congestion rests on the placer's estimate, between 1.114 and 1.129 in
the three runs. The clock tree is not built, so hold, clock skew and the port budgets against
the mean clock arrival are not judged here. The slice views come from an
unrouted slice with ideal clocks. Global placement was not timing driven,
because its virtual repair ran over eight minutes a call on this netlist. The
scan enable and test mode trees are left to a later stage. ``nae_broadcast``
synthesizes to one set of column registers instead of four, because equal
registers are merged (41 flops in place of 164), so no broadcast register
stands beside columns 0 and 2.
