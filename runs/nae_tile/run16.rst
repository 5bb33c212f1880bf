Top run 16: the release 1.0.1 rebuild, through the detailed route
=================================================================

Top run 16 rebuilds the top from RTL for release 1.0.1 in a fresh clone of
commit 505d464 on a new machine, with an empty build folder and
``/var/cache`` empty. Its slice is slice run 13, slice run 12's layout bit
for bit (``runs/nae_slice/signoff.rst``). ``make tile-gds tile-handoff
NUM_CORES=14`` started at 18:43 UTC, once the slice's hand-off views were
written. The clone was later moved on to the commits that change only the
sign-off configurations, the records and new hand-off scripts; no input of
a top stage changed, so the stages below are keyed as at 505d464.

The run ends during the detailed route, when the machine is given up, and
whether its build folder is kept is not known. Its stages through the global
route and the hold stage are below. A pass that finds the folder resumes at
the detailed route; one that does not starts again from an empty folder.

Stages
------

Elapsed time and peak memory of each stage
(``build/nae_tile/logs/stage_times.txt``)::

    stage        threads  elapsed   peak memory
    1_synth         8       1.8 min   0.4 GB
    2_floorplan     8       0.4 min   0.8 GB
    3_pdn           8       4.1 min   2.6 GB
    4_scan          8       0.3 min   0.8 GB
    5_place         8      14.7 min   2.2 GB
    6_placed        8      28.3 min   2.7 GB
    7_cts           7       3.4 min   1.6 GB
    8_post_cts      7      11.9 min   1.7 GB
    8_shift         7      16.3 min   1.8 GB
    8_lite          7       1.0 min   1.3 GB
    9_grt           7      71.7 min   3.2 GB
    9_hold          7       4.3 min   2.7 GB

The stages took 1.07 to 1.6 times as long as those of top run 13 on its
machine (placement 14.7 min against 11.0, the shift hold stage 16.3 min
against 10.1, the global route stage 71.7 min against 67.0). Stages 1 to 6
ran beside the slice's sign-off runs, and every stage beside the checks of
the hand-off scripts (up to 5 threads).

Global route
------------

``logs/9_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819123        638070           35.08%             0 /  0 /  0
    M3             2295713        501655           21.85%             0 /  0 /  0
    M4             1757080        456432           25.98%             0 /  0 /  0
    M5             1697815        223576           13.17%             0 /  0 /  0
    M6             1141323        214586           18.80%             0 /  0 /  0
    M7             1076311         22455            2.09%             0 /  0 /  0
    Total          9787365       2056774           21.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1280256 um

The global route has no overflow. Its setup slack after the stage's repair
is +28.1 ps and its hold slack -26.7 ps (placement and global-route
estimates); the hold stage at FF alone then reads +9.6 ps.

Hand-off scripts on this run's databases
----------------------------------------

The new hand-off scripts were tried on copies of this run's databases
before a final layout existed, outside the run's build folder:

- ``make tile-sdc`` and the standalone check on a renamed copy of
  ``8_lite.odb`` with placement parasitics: the plain ``sta`` session and
  the reference session agree at all six modes and corners on 1,832 ports
  (func SS: setup +10.7 ps at ``m_axi_rvalid``, hold +22.9 ps at
  ``edge_data[62]``, both estimates).
- ``make views-tile`` and ``views-check-tile`` on a copy of ``9_hold.odb``
  with global-route parasitics, at commit 8f4957e (before the views'
  sessions dropped the clock gates' ``when`` condition): functional SS and FF pass on 7,276 arcs
  each; shift SS fails on two of 7,240 arcs, the hold of ``scan_en``, whose
  view lies 4.5 and 3.7 ps below the netlist against a tolerance of 2.9 ps
  (NAE tile integration notes, Timing views)::

    FAIL views: nae_tile shift SS scan_en hold fall rise: view 282.6 ps, netlist 287.1 ps, difference -4.5 ps past the tolerance of 2.9 ps
    FAIL views: nae_tile shift SS scan_en hold rise rise: view 258.4 ps, netlist 262.1 ps, difference -3.7 ps past the tolerance of 2.9 ps

Not run
-------

The detailed route (``10_route``, started at 21:22 UTC; its first pass ended
at about 22:30 UTC with 18,279 violations, and it was still running when this
record was written), the ECO round, the final stage, the GDS, the hand-off
views, the top's sign-off runs (a ``--only power,ir --record`` run to renew the
top's power figure at the window, then the release run), ``make check-all
check-scan check-reset-x``, ``make check-ir`` at 1.25 times the window's
power, ``make eco-gap``, ``make views-tile views-check-tile``, ``make
tile-sdc`` and ``make handoff``. Release 1.0.1 waits for them.
