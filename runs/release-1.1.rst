====================================
Release 1.1 from a clean clone
====================================

Release 1.1 is commit ``6c898c8698c155634bb7be790ed6c58f98fecbf0``. It was
cloned fresh into a folder beside the project's locked limits, where sign-off's
lock check looks for them, given an empty build folder, and
built and signed off there by one command::

    make signoff THREADS=12 SIGNOFF_JOBS=4

The run started at 11:20 and ended at 13:05 UTC on 2026-12-26, 105 minutes on
15 cores. Both revisions' layout flows ran side by side at 6 threads each (3.1
minutes each), then the views (1.3 minutes), the own checks and the two whole
sign-off runs one after the other (47.8 and 52.3 minutes at 4 jobs). The
command exited 0. Its summary, with the log paths cut and long lines folded::

    flow-a                 PASS  merge_gds: build/flow/main/8_finish.gds with 285 cells (3.1 min, exit 0)
    tree-b                 PASS  touch build/revb/applied.stamp (0.4 min, exit 0)
    flow-b                 PASS  merge_gds: build/flow/revb/8_finish.gds with 284 cells (3.1 min, exit 0)
    views                  PASS  (last line of the views log: the manifest step of revision B) (1.3 min, exit 0)
    signoff-a              PASS  SIGNOFF PASS upmixer-a: 30 passed; not applicable: frozen, antenna, levels, faults (47.8 min, exit 0)
    signoff-b              PASS  SIGNOFF PASS upmixer-b: 31 passed; not applicable: antenna, levels, faults (52.3 min, exit 0)
    scan-check-final-a     PASS  SCAN PASS 16 chains; SCAN PASS build/flow/main/8_finish.v (0.1 min, exit 0)
    xprop-check-final-a    PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/main/8_finish.v (0.1 min, exit 0)
    targets-check-a        PASS  SLVT PASS build/flow/main/8_finish.def: 7976 of 100834 cells, 7.9% (limit 28%), RVT 66520, LVT 26338;
                                 ASPECT PASS build/flow/main/8_finish.def: die 225.666 x 162.540 um, width over height 1.388 (1.33 to 1.47) (0.1 min, exit 0)
    liberty-check-a        PASS  LIBERTY PASS revision A: slow -0.59 ps (scan_out[7] setup, 698 checks); typical -0.49 ps (fs_out_data[43] setup, 698 checks);
                                 fast -0.41 ps (fs_out_data[89] setup ...) (0.3 min, exit 0)
    floorplan-check-a      PASS  check_floorplan: 181 passed, 0 failed (0.1 min, exit 0)
    abstract-check-a       PASS  ABSTRACT PASS revision A: M9 metal (VDD 10, VSS 11 pieces, nets from the GDS pin labels through V8, M8) inside the pins
                                 of its net, 373 pin shapes on their nets ... (0.1 min, exit 0)
    scan-check-final-b     PASS  SCAN PASS 16 chains; SCAN PASS build/flow/revb/8_finish.v (0.1 min, exit 0)
    xprop-check-final-b    PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/revb/8_finish.v (0.1 min, exit 0)
    targets-check-b        PASS  SLVT PASS build/flow/revb/8_finish.def: 8407 of 100929 cells, 8.3% (limit 28%), RVT 65542, LVT 26980;
                                 ASPECT PASS build/flow/revb/8_finish.def: die 225.666 x 162.540 um, width over height 1.388 (1.33 to 1.47) (0.1 min, exit 0)
    liberty-check-b        PASS  LIBERTY PASS revision B: slow -0.62 ps (fs_out_data[127] setup, 698 checks); typical -0.50 ps (fs_out_data[127] setup,
                                 698 checks); fast -0.40 ps (scan_out[12] ...) (0.3 min, exit 0)
    floorplan-check-b      PASS  check_floorplan: 181 passed, 0 failed (0.1 min, exit 0)
    abstract-check-b       PASS  ABSTRACT PASS revision B: M9 metal (VDD 10, VSS 11 pieces, nets from the GDS pin labels through V8, M8) inside the pins
                                 of its net, 373 pin shapes on their nets ... (0.1 min, exit 0)
    pins-check-b           PASS  PINS PASS build/revb/src/build/flow/revb/8_finish.def: 352 signal pins and 2 supply pins (VDD 10 shapes, VSS 11 shapes)
                                 equal to build/flow/main/8_finish.def's ... (0.0 min, exit 0)
    BLOCK PASS: 19 of 19 steps passed

Once this record's excerpts had been read, a second ``make signoff`` on the
same clone took 6 seconds: both flows and the views had nothing to do, and
every other step was kept on unchanged inputs, with the same summary and
``BLOCK PASS``.

Every sign-off check that applies passed on both revisions, ``lock`` among
them: the locked limits beside the clone were compared for revision A from
the clone's root and for revision B from its tree, whose neighbours
``eco/apply.sh`` links in. ``frozen`` (ports, pins, pin order and outline
against revision A) is among revision B's 31. ``goals`` passed the drop
budget in both (1.3497% and 1.342%, at most 1.5%). ``antenna`` (the kit has
no antenna rules), ``levels`` (no hardened block) and ``faults`` (none
listed) are not applicable, and ``frozen`` not to revision A.

Revision A's check lines, the notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  crossings    4 of 4 items passed, 708 s
    PASS  electrical   13 of 13 items passed, 780 s
    PASS  parasitics   3 of 3 items passed, 781 s
    PASS  bench        14 of 14 items passed, 784 s
    PASS  slack        36 of 36 items passed, 787 s
    PASS  corners      11 of 11 items passed, 790 s
    PASS  coverage     3 of 3 items passed, 843 s
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  macros       19 of 19 items passed, 1341 s
    PASS  exceptions   3 of 3 items passed, 1380 s
    PASS  constrained  19 of 19 items passed, 1381 s
    PASS  clocks       10 of 10 items passed, 1382 s
    PASS  sdc          22 of 22 items passed, 1382 s
    PASS  routing      5 of 5 items passed, 1398 s
    PASS  power        3 of 3 items passed, 1611 s
    PASS  gatesim      22 of 22 items passed, 2380 s
    PASS  ir           2 of 2 items passed, 2406 s
    PASS  drc          3 of 3 items passed, 2599 s
    PASS  mutants      2 of 2 items passed, 2854 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

Revision B's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  frozen       4 of 4 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  crossings    4 of 4 items passed, 523 s
    PASS  coverage     3 of 3 items passed, 830 s
    PASS  electrical   13 of 13 items passed, 922 s
    PASS  parasitics   3 of 3 items passed, 924 s
    PASS  slack        36 of 36 items passed, 930 s
    PASS  corners      11 of 11 items passed, 930 s
    PASS  bench        15 of 15 items passed, 1304 s
    PASS  rtl          7 of 7 items passed, 1358 s
    PASS  power        3 of 3 items passed, 1375 s
    PASS  exceptions   3 of 3 items passed, 1670 s
    PASS  clocks       10 of 10 items passed, 1671 s
    PASS  constrained  19 of 19 items passed, 1671 s
    PASS  sdc          22 of 22 items passed, 1672 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  macros       19 of 19 items passed, 1742 s
    PASS  routing      5 of 5 items passed, 1805 s
    PASS  gatesim      24 of 24 items passed, 2617 s
    PASS  drc          3 of 3 items passed, 2898 s
    PASS  mutants      2 of 2 items passed, 3120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

The notes beside the verdicts are those of release 1.0 (typical-only macro
views, LVS that traces metal to the cells' pins, DRC on 79 of the die's 391
windows, five surviving mutants in each revision), with two changes. The
drop is fed at the 70 and 77 points of ``[power] sources``, and DRC's
markers in rules that stock blocks break too, which sign-off does not judge,
rose to 80,732 in 15 rules (A) and 80,911 in 14 (B), from 48,409 and 46,585
in 1.0. The largest shares in revision A are ``V7.M8.AUX.2`` (36,767, at the
M7 to M8 vias), ``V4.M5.AUX.2`` (12,099), ``V5.M6.AUX.2`` (8,359) and
``V6.M7.AUX.2`` (7,534). Release 1.0's counts by rule were not kept, so which
rules grew with the denser grid was not measured. Each figure below equals the recorded one in
``runs/signoff.csv``, and the layouts are byte for byte those of the working
checkout's runs from which the README's and the integration notes' figures
were taken.

Runs before the release
=======================

Two runs in the working checkout decided what went into the release commit.
After ``make signoff`` had built both revisions with the new grid and the
spare cells, a sign-off run of every check that reads the layout (revision A
also with ``gatesim`` and ``drc``) passed all but one: ``electrical`` failed
on revision A with one scan enable pin over its slew limit at SS::

    fail slew/func/SS: 1 pins over; worst u_fft.u_sequencer.header_valid$_SDFF_PP0_/SE 0.3205 ns (at most 0.32)

The routing stage's repair on the global routes then found nothing to do,
at a slew margin of 5% and of 15%, because the scan enable tree is constant
under the case analysis and its slews are not computed. With the case lifted
for that repair (``flow/route.tcl``), it buffered two nets, and
``electrical`` and ``slack`` passed on revision A (setup +33.0 ps, hold
+7.2 ps). ``gatesim`` (22 of 22) and ``drc`` had passed on the layout before
that change, which differs from the released one by those two buffers and
their wiring. Both revisions were then built again, their views committed,
and a run of the same checks with ``--record`` on each wrote the figures of
``runs/signoff.csv`` that the release run's ``record`` check compared.

Figures
=======

=============================================  ==============  ==============
Figure                                         Revision A      Revision B
=============================================  ==============  ==============
setup slack, func, SS                          +33.0 ps        +24.9 ps
hold slack, every mode and corner              +7.2 ps         +6.2 ps
setup slack, shift, SS                         +821.8 ps       +780.5 ps
pair-hop cycles                                5,295           5,295
port skew at SS, of 44.4 ps                    7.8 ps          6.1 ps
static drop, VDD and VSS, Pad feed             1.35%, 1.34%    1.34%, 1.33%
drop left to the top, VDD and VSS              1.65%, 1.66%    1.66%, 1.67%
power at the workload, TT                      156.6 mW        156.2 mW
synthesized cells                              91,230          90,975
cell area (placement)                          14,660 um2      14,661 um2
die area                                       36,679.75 um2   36,679.75 um2
spare clusters, farthest register              41, 18.69 um    41, 18.75 um
router violations, DRC, LVS                    0, pass, pass   0, pass, pass
lines and branches covered                     98.3%, 96.6%    98.5%, 96.7%
mutants caught, all and control                90%, 90%        90%, 90%
=============================================  ==============  ==============

Release 1.0 from its commit
===========================

A fresh clone of the repository was checked out at release 1.0's commit
(``45a0c68``), given an empty build folder, and both revisions were built to
GDS there, side by side at 6 threads each as in release 1.0's run
(``make finish RUN=main THREADS=6``, and ``make revb`` then
``make -C build/revb/src finish RUN=revb THREADS=6``). Revision A took 4.5
minutes and revision B 5. Every file came out equal to the one that release
1.0's clean clone had built:

==================  =======================================  =======================================
File                Revision A                               Revision B
==================  =======================================  =======================================
``1_synth.v``       byte for byte                            byte for byte
``5_place.def``     byte for byte                            byte for byte
``8_finish.def``    byte for byte                            byte for byte
``8_finish.v``      byte for byte                            byte for byte
``8_finish.spef``   byte for byte                            byte for byte
``8_finish.gds``    equal by ``strmcmp`` (only the time      equal by ``strmcmp``
                    stamps of the structures differ)
==================  =======================================  =======================================

Release 1.0's GDS checksum in its views' ``MANIFEST`` is that of the first
build, so it differs from the rebuilt file's in the time stamps alone.

