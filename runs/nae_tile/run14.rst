Top run 14: the clean run's ECO round again, with the pass-through's output clock gate delayed
============================================================================================

Top run 14 continues the clean run of top run 13 in the same clone and build
folder. Its stages up to the detailed route (``10_route.odb``) are run 13's,
found made by their content keys; the slice is slice run 12. Commit f95d510
changes the ECO round's scripts (``flow/nae_tile/eco_slow.tcl``,
``flow/nae_tile/eco_edits.tcl``), so ``make signoff NUM_CORES=14 RECORD=1``,
started at 02:59 UTC, runs the ECO round, the final stage, the GDS, the
hand-off views, both sign-off runs and the project's checks again.

What changed against top run 13
-------------------------------

Run 13's sign-off run failed only ``clocks``: 507 of 1,805 port registers
more than 62.5 ps (5% of the period) before the mean clock arrival at SS,
worst ``u_pass_through/pt_out_data[104]`` at -97.8 ps, and one at TT (NAE
tile design review, L7). They are the pass-through's output registers,
behind the clock gate ``u_pass_through/u_second_gate``, which took its
clock from an early point of the register tree.

The ECO round's SS session now reads, on the routed extraction, the mean
clock arrival of the core's registers and that of each clock gate's
registers, and writes for each gate more than 62.5 ps early a chain of the
tree's BUFx12 ahead of the gate's clock pin, as many as bring the gate's
mean nearest the core's at 24 ps a buffer. The FF session places the chain
with the other edits, and its hold repair reads the later clock.

ECO round
---------

SS session (``logs/11_eco_slow.log``)::

    ECO: mean clock arrival of 8674 core registers at SS 640.9 ps
    ECO: clock gate u_pass_through/u_second_gate/u_icg, 512 registers at 567.3 ps
         on average (73.6 ps early, earliest 536.4 ps): 3 buffers ahead of its clock pin
    ECO: 1 clock gates delayed
    ECO: clock gate u_pass_through/u_second_gate/u_icg after the edits: 512 registers
         at 630.7 ps on average (earliest 599.8 ps)

The other edits of the session are run 13's: the scan-mode driver of
``u_slice7`` upsized, nine RVT cells on the ``m_axi_rready`` path swapped
to LVT.

The rest of this record is written as the run goes on.
