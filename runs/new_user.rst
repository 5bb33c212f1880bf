Release 1.0 tried as a new user would
=====================================

Each step below ran in a fresh clone of the repository with an empty
``HOME``, using only the README's commands and the installed tools.

make test
---------

``make test NUM_CORES=4`` in a fresh clone at commit bc7c244, beside the top's
ECO round of top run 15 (07:00 to 07:13 UTC)::

    make test: elapsed 810.40 s peak 1481564 kB exit 0

It ran the reference model's tests, the four-state reset simulation and its
fault case, the hand-off manifest's fault cases, ``signoff run --only
lock,design,bench,coverage,mutants`` on both levels, the slice through global
placement with its floorplan, scan and constraint checks, and ``signoff run
--early`` on both levels. An earlier try at commit 1f520f8 with
``NUM_CORES=6`` passed in 706.15 s.

make signoff
------------

The clean run is one clone, made on a new machine, with its own empty build
folder; ``make signoff`` there built both levels from RTL. It took three
passes, each after a fix at its cause, and each resumed
from the last stage whose inputs had not changed (``build/signoff_times.txt``
and ``build/LEVEL/logs/stage_times.txt`` of the clone):

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - pass
     - commit
     - elapsed and result
   * - top run 13
     - d8c585e
     - slice build 35.3 min, slice sign-off 14.7 min beside the top's build;
       the top's build 286.8 min (of it the stages to the detailed route
       200 min and the ECO round with its sessions 78 min), then its sign-off run 105.3 min
       (resumed in the next session): ``SIGNOFF FAIL`` on ``clocks`` alone
       (NAE tile design review, L7)
   * - top run 14
     - aadc35f
     - ECO round onward 92.3 min, top sign-off 105.4 min: ``SIGNOFF PASS``
       (28 checks); ``make check-flat`` failed by 1.5 ps (L8)
   * - top run 15
     - fbfa04d
     - ``make signoff NUM_CORES=14 RELEASE=1``: slice release run 17.1 min
       beside the ECO round onward 97.5 min, top release run 95.4 min:
       ``SIGNOFF PASS`` at both levels; ``make check-all check-scan
       check-reset-x`` 37.2 min, all passing

One pass from an empty build folder with release 1.0's scripts would take
about 7.7 hours on 15 cores, against the target of 6 (README, Status).

make handoff
------------

``make handoff HANDOFF_RUN="top run 15, slice run 12 (the clean run's release
runs)"`` in the same clone, at a commit without local changes:

- At commit bc7c244 it stopped after copying the set: ``FAIL handoff:
  nae_slice/nae_slice_scan_chains.txt is no known view``: the manifest
  script did not yet know the scan views that the target collects.
- Commit 956c14a names the chain order and masked-flop lists as views.
  ``make handoff`` then passed in 3.3 s and wrote the manifest of 27 files,
  ``runs/handoff_manifest.txt``: both sign-off reports are release runs
  saying PASS, and both databases, both GDS files, the four SDC files and
  the slice's LEF and Liberty views carry the SHA-256 that the release runs
  recorded.
