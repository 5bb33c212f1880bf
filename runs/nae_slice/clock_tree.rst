Clock tree and hold repair of the slice
=======================================

Runs 5 to 8 of ``runs.csv`` built the clock tree on the run 4 placement and
repaired setup and hold after it. The tree is built from BUFx12 (LVT) with the
clock wire set to M5, and the SRAM clock pins are taken off the clock net
before the tree is built. The builder put the nine clock gates on a branch of
their own and the 347 ungated flops on ``clk_regs``::

    [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 347 sinks.

Timing after the tree is at the slow corner for setup and at both corners for
hold, with placement parasitics and the port budgets read again from the
register nearest the mean clock arrival.

SRAM clock pins on a leaf
-------------------------

Run 5 hung each SRAM clock pin on the nearest leaf net of the tree. The first
version counted gated leaves too and put the banks on ``s2_clock``, which is
wrong in function. Limited to ungated leaves, all six pins landed on one leaf
whose buffer stands near the south edge, up to 126 um from the pins::

    u_bank3/u_macro/clk on clknet_leaf_3_clk_regs, 126.2 um from its driver
          798.5 network latency u_bank3/u_macro/clk

The flops of the slice are clocked between 270 and 366 ps at the slow corner,
so this was rejected without repair.

SRAM branch below the leaf level
--------------------------------

In run 6 the macros that face one pin channel share a BUFx12 placed in that
channel (three buffers: the tag column and the two bank pairs), fed from the
net above the leaf buffers. The macros were then clocked at 317 to 326 ps
against a flop mean of 313 ps at the slow corner. At the fast corner the long
branch is relatively slower, and the tag macro was clocked 49 ps after the
victim and pending registers that write it. Hold repair found 1,229 violating
endpoints and stopped short on the tag write data::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      198.8  198.8   clock network delay (propagated)
       50.0  256.8   library hold time
             -9.2   slack (VIOLATED)

SRAM branch from the top of the tree
------------------------------------

In run 7 the three SRAM buffers are fed from the first buffer of the register
tree, above the delay buffers that the builder adds to balance the gated
branches. The macros are clocked at 264 to 270 ps, about 50 ps before the
flop mean at the slow corner, and none of the 2,015 hold buffers drives an
SRAM pin. Most of them sit on the scan shift paths, which are repaired with
``scan_en`` and ``scan_mode`` released:

.. list-table::
   :header-rows: 1

   * - hold buffers ending at
     - count
   * - scan input (SI) of a flop
     - 770
   * - another hold buffer
     - 619
   * - data input (D) of a flop
     - 271
   * - scan enable (SE) of a flop
     - 14
   * - other cells
     - 341

Hold then closed, but setup failed on one path. Hold repair had put four
buffers on the stem of ``op_code[2]``, which feeds both the S0 flops and the
enable of the fill clock gate. The gate is clocked at 181 ps, 132 ps before
the reference register of the port budget::

    op_code[2] (in) -> hold4257 -> hold2303 -> input1748 -> hold2304 -> hold4258
      -> _3192_ -> _3193_ -> u_fill_gate/u_icg/ENA
    -14.7   slack (VIOLATED)

Run 8 gives hold repair a setup margin of 30 ps, which keeps its buffers on
that stem to what setup allows. The path then has 20.8 ps to spare.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
     - run 8
   * - SRAM clock arrival, slow corner
     - 317 to 326 ps
     - 264 to 270 ps
     - 264 to 270 ps
   * - flop clock arrival, slow corner
     - 270 to 350 ps, mean 313
     - 270 to 366 ps, mean 315
     - 270 to 366 ps, mean 315
   * - hold endpoints before repair
     - 1,229
     - 1,362
     - 1,362
   * - worst setup slack after repair
     - 16.0 ps
     - -14.7 ps
     - 20.8 ps
   * - worst hold slack after repair, fast corner
     - -9.2 ps
     - 8.4 ps
     - 8.4 ps
   * - cells (taps and macros included)
     - 27,039
     - 27,243
     - 27,245
   * - SLVT share
     - 0.4%
     - 0.4%
     - 0.4%

Not checked
-----------

The SDC sets no clock slew limit, so no clock slew script is run. The flops
themselves spread over 96 ps at the slow corner, because the gated branches
are balanced coarsely, and that spread is what most of the scan hold buffers
pay for. No attempt was made to tighten it.
