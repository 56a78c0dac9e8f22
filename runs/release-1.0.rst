====================================
Release 1.0 from a clean clone
====================================

Release 1.0 is commit ``45a0c68816f2afdc1a99fe3de3ab928ebb29e6af``. It was
cloned fresh into a folder of its own, with no build folder, and built and
signed off there by one command::

    make signoff THREADS=12 SIGNOFF_JOBS=4

The run started at 03:53 and ended at 05:57 UTC on 2026-12-26, 123 minutes on
15 cores. Both revisions' layout flows ran side by side at 6 threads each (3.3
and 3.4 minutes), then the views (1.5 minutes), the own checks and the two
whole sign-off runs one after the other (59.0 and 59.2 minutes at 4 jobs). The
command exited 0. Its summary, with the log paths cut and the views step's
last log line, which names the layout tool, described in parentheses::

    flow-a                 PASS  merge_gds: build/flow/main/8_finish.gds with 283 cells (3.3 min, exit 0)
    tree-b                 PASS  touch build/revb/applied.stamp (0.5 min, exit 0)
    flow-b                 PASS  merge_gds: build/flow/revb/8_finish.gds with 293 cells (3.4 min, exit 0)
    views                  PASS  (last line of the views log: the manifest step of revision B) (1.5 min, exit 0)
    signoff-a              PASS  SIGNOFF PASS upmixer-a: 29 passed; not applicable: lock, frozen, antenna, levels, faults (59.0 min, exit 0)
    signoff-b              PASS  SIGNOFF PASS upmixer-b: 30 passed; not applicable: lock, antenna, levels, faults (59.2 min, exit 0)
    scan-check-final-a     PASS  SCAN PASS 16 chains; SCAN PASS build/flow/main/8_finish.v (0.1 min, exit 0)
    xprop-check-final-a    PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/main/8_finish.v (0.1 min, exit 0)
    targets-check-a        PASS  SLVT PASS build/flow/main/8_finish.def: 9595 of 99984 cells, 9.6% (limit 28%), RVT 63531, LVT 26858;
                                 ASPECT PASS build/flow/main/8_finish.def: die 225.666 x 162.540 um, width over height 1.388 (1.33 to 1.47) (0.1 min, exit 0)
    liberty-check-a        PASS  LIBERTY PASS revision A: slow -0.66 ps (scan_out[0] setup, 698 checks); typical -0.47 ps (fs_out_data[67] setup, 698 checks);
                                 fast -0.41 ps (fs_out_data[43] setup, 698 checks); limit 2 ps (0.3 min, exit 0)
    scan-check-final-b     PASS  SCAN PASS 16 chains; SCAN PASS build/flow/revb/8_finish.v (0.1 min, exit 0)
    xprop-check-final-b    PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/revb/8_finish.v (0.1 min, exit 0)
    targets-check-b        PASS  SLVT PASS build/flow/revb/8_finish.def: 17909 of 100173 cells, 17.9% (limit 28%), RVT 61808, LVT 20456;
                                 ASPECT PASS build/flow/revb/8_finish.def: die 225.666 x 162.540 um, width over height 1.388 (1.33 to 1.47) (0.1 min, exit 0)
    liberty-check-b        PASS  LIBERTY PASS revision B: slow -0.60 ps (job_done_status[1] setup, 698 checks); typical -0.45 ps (fs_in_data[40] setup, 698 checks);
                                 fast -0.39 ps (scan_out[0] setup, 698 checks); limit 2 ps (0.4 min, exit 0)
    pins-check-b           PASS  PINS PASS build/revb/src/build/flow/revb/8_finish.def: 354 pins equal to build/flow/main/8_finish.def's
                                 in name, direction, layer, shape and position (0.0 min, exit 0)
    BLOCK PASS: 15 of 15 steps passed

Revision B's paths are counted from its own tree, ``build/revb/src``. A second
``make signoff`` on the same clone took 8 seconds: both flows and the views had
nothing to do, and every other step was kept on unchanged inputs, with the
same summary and ``BLOCK PASS``.

Every sign-off check that applies passed on both revisions. Revision B's 30
include ``frozen`` (ports, pins, pin order and outline against revision A).
``lock`` had nothing to compare in the clone, which stands outside the
project's working area where the locked limits are kept. The locked limits
were compared in the working checkout at the same content instead:
``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files missing or changed),
and ``signoff run signoff/upmixer.toml --only lock`` passed both items.
``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block) and
``faults`` (none listed) are not applicable to either revision, and ``frozen``
not to revision A, which freezes nothing. The notes that the sign-off command
prints beside its verdicts are the same as on the earlier runs (run record
Sign-off of revision A): typical-only macro views, LVS that traces metal to
the cells' pins, DRC on 79 of the die's 391 windows, and five surviving
mutants in each revision.

Revision B's whole sign-off run, its check lines with the notes left out and
the ``lock`` line's reason, which names a folder outside the project, put in
parentheses::

    signoff 1.6d: upmixer-b (block, asap7)
    N/A   lock         (nothing to compare: the clone had no locked limits beside it)
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 80 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  crossings    4 of 4 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  frozen       4 of 4 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 531 s
    PASS  coverage     3 of 3 items passed, 915 s
    PASS  parasitics   3 of 3 items passed, 983 s
    PASS  electrical   13 of 13 items passed, 983 s
    PASS  slack        36 of 36 items passed, 989 s
    PASS  corners      11 of 11 items passed, 989 s
    PASS  bench        15 of 15 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1409 s
    PASS  power        3 of 3 items passed, 1440 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  exceptions   3 of 3 items passed, 1783 s
    PASS  clocks       10 of 10 items passed, 1783 s
    PASS  constrained  19 of 19 items passed, 1783 s
    PASS  sdc          22 of 22 items passed, 1784 s
    PASS  routing      5 of 5 items passed, 1844 s
    PASS  macros       19 of 19 items passed, 1845 s
    PASS  gatesim      24 of 24 items passed, 3038 s
    PASS  drc          3 of 3 items passed, 3273 s
    PASS  mutants      2 of 2 items passed, 3532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS upmixer-b: 30 passed; not applicable: lock, antenna, levels, faults

Revision A's run has the same checks with the same item counts, less
``frozen`` and with 14 items in ``bench`` and 22 in ``gatesim`` against
revision B's 15 and 24; it ended
``SIGNOFF PASS upmixer-a: 29 passed; not applicable: lock, frozen, antenna,
levels, faults``. The sign-off logs of this run were not kept: a later test of
the step driver in the same clone reran both sign-off steps into the same
folders, and a run empties its folder. The lines above and the figures below
were read from the logs and reports before that.

Figures
=======

From each revision's ``report.json`` of this run, except the utilization,
which the floorplan stage of the same run wrote into its plan.

===========================================  ==============  ==============
Figure                                       Revision A      Revision B
===========================================  ==============  ==============
Setup slack, functional mode, SS             +24.7 ps        +35.8 ps
Hold slack, worst corner (FF)                +6.7 ps         +5.0 ps
Setup slack, scan shift mode, SS             +794.1 ps       +790.4 ps
Pair-hop cycles, two lanes                   5,295           5,295
Port skew                                    6.6 ps          6.4 ps
Clock skew at the registers                  19.7 ps         17.6 ps
Clock insertion, SS                          270.6 ps        270.1 ps
Static IR drop, worse rail                   2.69%           2.67%
Power at the workload, TT                    156.3 mW        157.1 mW
Synthesized cells                            91,230          90,975
Placed cells                                 99,984          100,173
Die area                                     36,679.75 um2   36,679.75 um2
Scan netlist utilization                     48.97%          49.04%
Router violations, DRC violations            0, 0            0, 0
Coverage, lines and branches                 98.3%, 96.6%    98.5%, 96.7%
Mutants caught, all and control              90%, 90%        90%, 90%
===========================================  ==============  ==============

Both revisions' figures equal those of ``runs/signoff.csv``, and each run's
``record`` check passed all 17 items. Revision A's also equal its recorded
main run, so the clean clone rebuilt revision A to the same result. Revision
B's branch coverage is 96.7%, against 96.5% in the README before this run,
which predated the bench's runs of distinct pair data and many commands
outstanding; the coverage check's bar is 90%.

Release point
=============

``runs/releases.csv`` lists the release as tag ``1.0`` on the commit above,
and ``runs/runs.csv`` has a row for each revision of this run (``1.0-a`` and
``1.0-b``) with the sign-off figures; the flow columns that the run table takes
from stage logs are left empty there. ``make tags`` in a fresh clone of main
with the new row gave::

    rev-a b39baea tagged
    rev-b 4858c95 tagged
    1.0 45a0c68 tagged
    RELEASES PASS 3 release tags

CI (``bash .ci/run``) passed on a fresh clone of the same commit with an empty
``HOME``: 8 steps passed, none failed, in 13 minutes 41 seconds.
