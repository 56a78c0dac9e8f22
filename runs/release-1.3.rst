=========================================
Release 1.3 run from a clean clone
=========================================

Release 1.3 mends two faults of the hand-off that the trial top found (run
record Trial top). The timing views of all four revisions are written with
the parasitics that sign-off extracts, where release 1.2 wrote them with the
layout tool's own extraction of the database, and the RTL's own port and
queue checks of A1 and B1 wait for a reset of 8 cycles before they judge
anything. The layouts, netlists and masks of every revision are those of
release 1.2. The testbench also gained two stimuli that catch two mutants of
the trial top's draw (run record Trial top, section Testbench).

First release run, on commit 87b97e1
====================================

The first release run was one ``make signoff THREADS=10 SIGNOFF_JOBS=4`` on
a fresh clone of commit 87b97e1, beside other work on the same machine. It
rebuilt every layout byte for byte as release 1.2 and gave
``SIGNOFF PASS upmixer-a: 30 passed``, ``upmixer-a1: 31 passed`` and
``upmixer-b1: 31 passed``, but the kernel killed revision B's sign-off run
out of memory 7.8 minutes in, while two more sign-off runs of A1 and B1 went
in the working build, and the run ended
``BLOCK FAIL: 42 of 43 steps passed; failed: signoff-b`` after 152.6
minutes. A second ``make signoff`` on the same clone lost B's run the same
way, 9.0 minutes in, beside A1's trial top in the working build, and was
stopped. Release 1.3 was not cut from it.

Memory
======

Revision B's sign-off run was killed by the kernel out of memory twice in
the first release run, each time with other sign-off runs going beside it.
So each run's peak was measured before this release run, in the working
build at commit e7bf70f, with the machine otherwise idle: B's whole
sign-off run on the new views, and A1's trial top's whole run beside it.
``flow/memory.py run`` starts the command, sums the resident memory (VmRSS)
of the command and every process below it from ``/proc`` every half second,
and keeps the largest sum. The largest single process comes from the
kernel's own accounting (``ru_maxrss`` of ``wait4``, as ``/usr/bin/time -v``
gives it).

===================  ==========  ================  =======  ==============================
Run (-j 4)           Tree (GiB)  Largest process   Minutes  Verdict
===================  ==========  ================  =======  ==============================
sign-off B           21.41       14.05             65.1     ``SIGNOFF PASS upmixer-b: 31
                                                            passed``
trial top A1         7.97        5.91              30.0     ``SIGNOFF OPEN trialtop-a1``,
                                                            open: ``ir`` (the ``tool:`` row)
===================  ==========  ================  =======  ==============================

The largest process of a block run is sign-off's own, at 14 GiB; the rest
is the four tools it runs at once. Two block runs side by side therefore
need about 43 GiB at their peaks, and release 1.2's run, which went two at
a time, had about 4 GiB to spare on this machine without knowing it. The
first release run of 1.3 had four block runs going, two of them in the
working build.

The rule
--------

``make signoff`` and ``make trial-top`` read ``MemTotal`` and
``MemAvailable`` from ``/proc/meminfo`` once, when the run starts, and keep
3 GiB of the available memory free for the system. Each step is counted at
1.25 times its peak in ``flow/memory_peaks.csv`` and starts only while the
steps going and it fit in the rest; steps start in the order they ask, so a
large one is not passed by smaller ones for ever. The margin of 25% covers a
peak that the half-second sampling misses and one more tool process than
the measured run had at its peak (a sign-off tool takes 1 to 4 GiB). A step
that no run has measured yet is counted at the table's ``*`` row, 4 GiB
(the layout tool's logs give 2.6 GB for detailed routing of A). A meminfo
that can't be read stops the run before anything starts, and a step that
alone exceeds the budget fails, unrun, when its turn comes. A fixed number of runs side by side is no longer
a setting: ``SIGNOFF_PARALLEL`` is gone.

A1's, B1's and A's sign-off runs had no measurement of their own before
this run and are counted at B's figure, since their layouts, netlists and
views are the same size; B1's trial top is counted at A1's. On this machine
at rest (46.5 GiB available, a budget of 43.5 GiB) a block run counts
26.8 GiB, so the four block runs went one at a time, and the two trial tops
(10.0 GiB each) side by side.

``make memory-selftest`` shows the rule on fixed copies of
``/proc/meminfo`` (``tests/cases/memory/``) and fails when it does not hold:

.. code-block:: text

    PLAN 46.0 GiB available, budget 43.0 GiB: at most 1 side by side
      group 1: signoff-a (26.8 GiB); 26.8 GiB
      group 2: signoff-b (26.8 GiB); 26.8 GiB
      group 3: signoff-a1 (26.8 GiB); 26.8 GiB
      group 4: signoff-b1 (26.8 GiB); 26.8 GiB
    PLAN 46.0 GiB available, budget 43.0 GiB: at most 2 side by side
      group 1: signoff-trialtop-a1 (10.0 GiB), signoff-trialtop-b1 (10.0 GiB); 19.9 GiB
    PLAN 16.0 GiB available, budget 13.0 GiB: at most 1 side by side
      group 1: signoff-trialtop-a1 (10.0 GiB); 10.0 GiB
      group 2: signoff-trialtop-b1 (10.0 GiB); 10.0 GiB
    spoiled: 16 GiB where two trial runs are expected
    MEMORY FAIL tests/cases/memory/meminfo_16g.txt: 1 side by side, where 2 were expected
    spoiled: 8 GiB for a block run
    MEMORY FAIL signoff-a is counted at 26.8 GiB, over the whole budget of 5.0 GiB
    spoiled: meminfo without MemAvailable
    MEMORY FAIL tests/cases/memory/meminfo_cut.txt gives no MemAvailable
    SELFTEST PASS the memory rule held a run back on less memory and failed on too little and on an unreadable figure

At 16 GiB the rule holds B1's trial top back until A1's has ended, where at
46 GiB both go at once. These lines are from the table measured before the
release run; with the release run's own figures, now in the table, a block
run counts 23.5 to 28.2 GiB and the block runs still go one at a time here.
``tests/test_memory.py`` (in ``make test``) also checks that a queued large
step holds back a later small one, that the sampler sees a child's
allocation, and that an unparsed meminfo line fails.

The release run
===============

Release 1.3 is commit ``6d77bb1``. It was cloned fresh into a folder beside
the project's locked limits, given an empty build folder, and built, signed
off and put into the trial tops there by two commands, one after the other,
on 15 cores and 47 GiB, with no other run on the machine::

    make signoff THREADS=12 SIGNOFF_JOBS=4
    make trial-top THREADS=6

``make signoff`` ran from 05:16 to 09:31 UTC on 2026-12-27 (254 minutes)
and exited 0 with ``BLOCK PASS: 43 of 43 steps passed``. ``make trial-top``
started at 09:31 and ended at 10:02 (31 minutes), exiting 0 with
``TRIAL PASS: 13 of 13 steps passed``.

Steps and minutes
-----------------

=====================  ==================================================================  ========  ==========
Step                   Verdict                                                             Minutes   Peak GiB
=====================  ==================================================================  ========  ==========
flow-a, flow-b         layouts of A and B, side by side (6 threads each)                   3.5       2.59, 2.56
tree-b, -a1, -b1       the trees of B, A1 and B1 from the patches                          0.4-0.5   0.1
synth-a1, -b1          the patched RTL of A1 and B1 synthesized                            0.2       0.9
fix-a1, fix-b1         metal-fix stage on A's and B's routed databases, with the GDS       2.2       2.02, 1.99
views                  views of all four revisions, sign-off's extraction first            7.1       1.48
signoff-a              ``SIGNOFF PASS upmixer-a: 30 passed; not applicable: frozen,        63.0      18.78
                       antenna, levels, faults``
signoff-b              ``SIGNOFF PASS upmixer-b: 31 passed; not applicable: antenna,       58.7      20.73
                       levels, faults``
signoff-a1             ``SIGNOFF PASS upmixer-a1: 31 passed; not applicable: antenna,      57.1      19.64
                       levels, faults``
signoff-b1             ``SIGNOFF PASS upmixer-b1: 31 passed; not applicable: antenna,      62.2      22.54
                       levels, faults``
own checks (27)        scan, four-state reset, targets, views' port check, floorplan,      0.0-0.4   0.1-1.0
                       abstract and pins checks of each revision: all passed
masks-check-a1, -b1    ``MASKS PASS only metal and via layers changed``                    8.3, 8.4   1.58, 1.72
=====================  ==================================================================  ========  ==========

Each block run judged ``lock`` and passed it (``PASS  lock  2 of 2 items
passed``), and ``make signoff`` now fails a block run that has not. The
four runs went one at a time, as the memory rule gave (section Memory): A
from 05:35, then B, A1 and B1, each starting as the one before ended. The
first own check ran beside A's run; the others had asked after A1's and
B1's runs, so they waited behind them in turn and then ran beside B1's,
one at a time. The most counted at once was 31.8 of 43.5 GiB (B1's run and
one own check). The heaviest layout stage was A's detailed route, at 2667 MB
by the layout tool's own log line (``detailed_route: wall 13.01 s, cpu
68.91 s, peak 2667 MB``). ``/usr/bin/time -v`` on the whole command gives a
largest single process of 14,416,636 kB (13.75 GiB), sign-off's own process
in B's run.

Revision B's check lines, the run that the first release run lost twice
(``build/signoff_block/signoff-b.log`` of the clone)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  crossings    4 of 4 items passed, 205 s
    PASS  frozen       4 of 4 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  parasitics   3 of 3 items passed, 703 s
    PASS  electrical   13 of 13 items passed, 703 s
    PASS  slack        36 of 36 items passed, 710 s
    PASS  corners      11 of 11 items passed, 711 s
    PASS  equiv        6 of 6 items passed, 787 s
    PASS  coverage     3 of 3 items passed, 982 s
    PASS  power        3 of 3 items passed, 1564 s
    PASS  routing      5 of 5 items passed, 1634 s
    PASS  bench        15 of 15 items passed, 1701 s
    PASS  macros       19 of 19 items passed, 1878 s
    PASS  exceptions   3 of 3 items passed, 1911 s
    PASS  constrained  19 of 19 items passed, 1912 s
    PASS  clocks       10 of 10 items passed, 1912 s
    PASS  sdc          22 of 22 items passed, 1912 s
    PASS  ir           2 of 2 items passed, 1962 s
    PASS  rtl          7 of 7 items passed, 2162 s
    PASS  gatesim      24 of 24 items passed, 3108 s
    PASS  drc          3 of 3 items passed, 3219 s
    PASS  mutants      2 of 2 items passed, 3501 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS upmixer-b: 31 passed; not applicable: antenna, levels, faults

Memory of the release run
-------------------------

==========  ======================  ================  =================  ========================
Run         Peak of the tree (GiB)  Largest process   Lowest available   Measured before the run
==========  ======================  ================  =================  ========================
A           18.78                   11.44             27.8               (B's 21.41)
B           20.73                   13.75             25.9               21.41
A1          19.64                   10.47             27.0               (B's 21.41)
B1          22.54                   12.58             22.4               (B's 21.41)
trial A1    7.53                    5.55              32.7               7.97
trial B1    7.86                    6.05              32.6               (A1's 7.97)
==========  ======================  ================  =================  ========================

B1 peaked 5% above the figure it was counted at, inside the margin of 25%
that the rule adds; the lowest memory available at any sample was 22.4 GiB.
``flow/memory_peaks.csv`` now holds this run's figures for every step
(``memory.py table`` on the run's records), so the next run counts each
block run at its own peak.

In short, as the README gave it up to release 1.3: ``make signoff`` and
``make trial-top`` start a step only while the measured peak memory of the
steps going and its own, each counted at 1.25 times its peak, fit in the
memory available at the start less 3 GiB (``flow/memory.py``, table
``flow/memory_peaks.csv``). A block's sign-off run peaks at 18.8 to
22.5 GiB, so on this machine (46.5 GiB available) the four went one at a
time, and the two trial tops' runs (7.5 and 7.9 GiB) side by side, and
``make signoff`` takes over four hours. ``make memory-selftest`` shows a
trial top's run held back at 16 GiB and fails at 8 GiB and on an unreadable
``/proc/meminfo``.

Layouts
=======

Every layout file of the run equals release 1.2's (the release 1.2 clean
clone's build folder, kept): ``8_finish.def``, ``8_finish.v`` and
``8_finish.spef`` of A and B, and ``9_fix.def`` and ``9_fix.v`` of A1 and
B1, byte for byte, and each of the four GDS equal by ``strmcmp`` (exit 0,
no difference reported).

Views
=====

The views' own port check (``liberty-check`` of each revision in ``make
signoff``), flat timing against the view on sign-off's extraction, worst
difference at any port, view less flat, over 698 checks a corner:

========  ================================  ===============================  ================================
Revision  SS                                TT                               FF
========  ================================  ===============================  ================================
A, A1     -0.60 ps (``fs_out_data[89]``)    -0.49 ps (``fs_out_data[59]``)   -0.42 ps (``fs_out_data[56]``)
B, B1     -0.62 ps (``fs_out_data[63]``)    -0.50 ps (``fs_out_data[63]``)   -0.39 ps (``scan_out[12]``)
========  ================================  ===============================  ================================

Sign-off's ``rebuilt`` check compared the committed views with the ones
this run built, and passed in all four runs.

Trial tops
==========

``make trial-top`` (``flow/trial_top.py``) checked that each block's own
run in this build had passed, laid both trial tops out again in their trees
(1.7 minutes each: ``flow/trialtop/route.tcl`` lost its unused variable, so
the route and finish stages ran again, and each top's ``5_finish.def`` came
out byte for byte as the working build's), ran the own checks, their
self-tests and the picture, then the two tops' whole sign-off runs side by
side, the port comparison and the buffer table of each with their
self-tests:

=====================  ====================================================================  =======  =========
Step                   Verdict                                                               Minutes  Peak GiB
=====================  ====================================================================  =======  =========
layout-trialtop-a1     ``PIN ACCESS PASS``: all 352 block pins reached on their own layer,   1.7      0.50
                       M4 54, M5 298; ``TRACKS PASS``: 64 bits cross on M9, the nearest
                       1.056 um from a VDD strap; ``TOP DROP PASS``: VDD 6.42 mV, 0.92%;
                       VSS 8.55 mV, 1.22%; ``SELFTEST PASS``
layout-trialtop-b1     the same checks: VDD 6.59 mV, 0.94%; VSS 8.55 mV, 1.22%;              1.7      0.50
                       ``SELFTEST PASS``
signoff-trialtop-a1    ``SIGNOFF OPEN trialtop-a1 (not signed off): 30 passed; open: ir;     29.1     7.53
                       not applicable: frozen, antenna, rebuilt``
signoff-trialtop-b1    ``SIGNOFF OPEN trialtop-b1 (not signed off): 30 passed; open: ir;     28.7     7.86
                       not applicable: frozen, antenna, rebuilt``
ports-trialtop-a1      ``PORTS PASS revision A1``: worst -0.50 ps (func and shift, SS);      0.5      0.78
                       limit 2 ps
ports-trialtop-b1      ``PORTS PASS revision B1``: worst -0.56 ps (func, SS)                 0.5      0.78
buffers-trialtop-a1    ``BUFFERS revision A1: 220 of 351 data ports over 30 ps``; self-test  0.0      0.20
                       passed (a report cut short, one without ``fs_in_valid``)
buffers-trialtop-b1    ``BUFFERS revision B1: 212 of 351 data ports over 30 ps``; self-test  0.0      0.16
                       passed
ports-selftest         the comparison failed on A1's slow view with ``fs_in_valid``'s hold   0.0      0.07
                       arc 3 ps off (-3.01 ps): ``SELFTEST PASS``
=====================  ====================================================================  =======  =========

Each trial top's run judged ``lock`` and passed it, and the one item open
in each is the ``tool:`` row of the top's drop in ``signoff/pending``; the
driver passes a top's run only so. The ``ir`` report's ``VDD`` and ``VSS``
lines of this run::

    trialtop-a1  drop/VDD  5.1409 % (at most 1.5), 36 mV at u_upmixer (114.8, 89.91)
    trialtop-a1  drop/VSS  0.52386 % (at most 1.5), 3.67 mV at u_upmixer (122.8, 89.945)
    trialtop-b1  drop/VDD  5.1284 % (at most 1.5), 35.9 mV at u_upmixer (114.8, 89.91)
    trialtop-b1  drop/VSS  0.52257 % (at most 1.5), 3.66 mV at u_upmixer (122.8, 89.945)

Sign-off takes a hardened block's power as one figure per instance, its
own run's ``power_mw`` or ``power.macro_mw``, and has no setting for a
current map, so it draws the whole 224 mA of a rail at the centre of the
bounding box of the block's pins of that net. For ``VDD`` that centre lies
on no ``VDD`` strap. The row therefore stays, with
``flow/trialtop/top_drop.py`` in its place, and now names this run.

The mutants of the trial tops' draw were caught as in the working build's
runs: 26 of 30 over all modules (86.7%, bar 85%) and 14 of 20 in control
logic (70%, bar 70%), so no class fell below its bar. Setup and hold slack
of the top's ports: +33.9 and +25.4 ps (A1), +34.9 and +24.8 ps (B1). The
picture ``doc/trialtop.png`` is the one this run drew for A1.

Figures that differ from release 1.2
====================================

* The views' port check reads -0.60, -0.49 and -0.42 ps (A, A1) and
  -0.62, -0.50 and -0.39 ps (B, B1) at SS, TT and FF, where release 1.2
  read -0.59, -0.49, -0.41 and -0.62, -0.50, -0.40 ps, and the worst ports
  moved: the views and the check's flat side are now both timed on
  sign-off's extraction.
* A1's coverage is 98.34% of lines and 96.79% of branches (98.31% and
  96.69% in 1.2), B1's 98.50% and 96.97% (98.47% and 96.88%): the RTL of
  A1 and B1 gained the reset counter of its checks
  (``eco/fix_asserts.patch``), whose simulation-only lines and branches the
  bench reaches. This cause was read from the patch; the covered lines were
  not compared one by one.
* ``rtl_simulation_s`` of each run differs, as a time does from run to run.
* Every other figure of the four block runs equals release 1.2's.
* A trial top's run now reads 30 passed where the working build's runs
  read 29: ``record`` now has the tops' figures in ``runs/signoff.csv`` and
  passes, where it had nothing to judge.

Not run
=======

* CI ran after the release run, on its own fresh clone of 6d77bb1, once the
  release run had ended (section CI); nothing ran beside the release run.
* ``make signoff`` on the clone was not run a second time, so the kept-step
  path was not shown again for this release.
* ``faults.sh`` (the planted faults of the own checks) was not rerun; the
  self-tests that ``make trial-top`` and ``make memory-selftest`` hold ran.
* The trial tops' layouts were laid out only in this run and the working
  build, and have no release of their own; they stay a trial.

CI
==

``bash .ci/run`` ran on a fresh clone of 6d77bb1, beside the locked
limits, with an empty ``HOME`` and a clean environment (``env -i`` with only
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``), after the release run had
ended: ``10 passed, 0 failed`` in 1262 seconds (21 minutes). Its first step
is sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
on the sources, so the lock was compared; the new step ``memory rule
self-test`` (``make memory-selftest``) passed in it.
