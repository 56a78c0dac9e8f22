====================================
Release 1.2 from a clean clone
====================================

Release 1.2 is commit ``7ac71f1a993db501f1c27be8f093d3d6fe9fe3e7``. It was
cloned fresh into a folder beside the project's locked limits, where sign-off's
lock check looks for them, given an empty build folder, and built and signed
off there by one command::

    make signoff THREADS=12 SIGNOFF_JOBS=4

The run started at 16:18 and ended at 18:25 UTC on 2026-12-26, 127 minutes on
15 cores. Revisions A and B were laid out side by side at 6 threads each (3.8
and 3.5 minutes), the trees of A1 and B1 were built from the release 1.2
patches and their patched RTL synthesized (0.2 minutes each), and the
metal-fix stage ran on A's and B's routed databases (2.0 and 2.2 minutes
with the GDS merge). The views of all four revisions took 2.7 minutes. The
four whole sign-off runs then went two at a time at 4 jobs each, A beside B
(58.4 and 60.4 minutes) and A1 beside B1 (56.6 and 57.2 minutes), with the own
checks and the mask comparisons beside them. The command exited 0. Its
summary, with the log paths cut and long lines folded::

    flow-a                 PASS  merge_gds: build/flow/main/8_finish.gds with 285 cells (3.8 min, exit 0)
    tree-b                 PASS  touch build/revb/applied.stamp (0.4 min, exit 0)
    flow-b                 PASS  merge_gds: build/flow/revb/8_finish.gds with 284 cells (3.5 min, exit 0)
    tree-a1                PASS  touch build/reva1/applied.stamp (0.4 min, exit 0)
    synth-a1               PASS  cp build/flow/reva1/1_synth/1_synth.v build/flow/reva1/1_synth.v (0.2 min, exit 0)
    fix-a1                 PASS  merge_gds: build/flow/reva1/9_fix.gds with 285 cells (2.0 min, exit 0)
    tree-b1                PASS  touch build/revb1/applied.stamp (0.4 min, exit 0)
    synth-b1               PASS  cp build/flow/revb1/1_synth/1_synth.v build/flow/revb1/1_synth.v (0.2 min, exit 0)
    fix-b1                 PASS  merge_gds: build/flow/revb1/9_fix.gds with 284 cells (2.2 min, exit 0)
    views                  PASS  (last line of the views log: the manifest step of revision B1) (2.7 min, exit 0)
    signoff-a              PASS  SIGNOFF PASS upmixer-a: 30 passed; not applicable: frozen, antenna, levels, faults (58.4 min, exit 0)
    signoff-b              PASS  SIGNOFF PASS upmixer-b: 31 passed; not applicable: antenna, levels, faults (60.4 min, exit 0)
    signoff-a1             PASS  SIGNOFF PASS upmixer-a1: 31 passed; not applicable: antenna, levels, faults (56.6 min, exit 0)
    signoff-b1             PASS  SIGNOFF PASS upmixer-b1: 31 passed; not applicable: antenna, levels, faults (57.2 min, exit 0)
    scan-check-final-a     PASS  SCAN PASS 16 chains; SCAN PASS build/flow/main/8_finish.v (0.1 min, exit 0)
    xprop-check-final-a    PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/main/8_finish.v (0.1 min, exit 0)
    targets-check-a        PASS  SLVT PASS build/flow/main/8_finish.def: 7976 of 100834 cells, 7.9% (limit 28%), RVT 66520, LVT 26338; ASPECT PASS
                                 build/flow/main/8_finish.def: die 225.666 x 162.540 um,
    liberty-check-a        PASS  LIBERTY PASS revision A: slow -0.59 ps (scan_out[7] setup, 698 checks); typical -0.49 ps (fs_out_data[43] setup, 698
                                 checks); fast -0.41 ps (fs_out_data[89] set (0.3 min
    floorplan-check-a      PASS  check_floorplan: 181 passed, 0 failed (0.1 min, exit 0)
    abstract-check-a       PASS  ABSTRACT PASS revision A: M9 metal (VDD 10, VSS 11 pieces, nets from the GDS pin labels through V8, M8) inside the pins
                                 of its net, 373 pin shapes on their nets (0.1 min
    scan-check-final-b     PASS  SCAN PASS 16 chains; SCAN PASS build/flow/revb/8_finish.v (0.1 min, exit 0)
    xprop-check-final-b    PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/revb/8_finish.v (0.1 min, exit 0)
    targets-check-b        PASS  SLVT PASS build/flow/revb/8_finish.def: 8407 of 100929 cells, 8.3% (limit 28%), RVT 65542, LVT 26980; ASPECT PASS
                                 build/flow/revb/8_finish.def: die 225.666 x 162.540 um,
    liberty-check-b        PASS  LIBERTY PASS revision B: slow -0.62 ps (fs_out_data[127] setup, 698 checks); typical -0.50 ps (fs_out_data[127] setup,
                                 698 checks); fast -0.40 ps (scan_out[12]  (0.3 min
    floorplan-check-b      PASS  check_floorplan: 181 passed, 0 failed (0.1 min, exit 0)
    abstract-check-b       PASS  ABSTRACT PASS revision B: M9 metal (VDD 10, VSS 11 pieces, nets from the GDS pin labels through V8, M8) inside the pins
                                 of its net, 373 pin shapes on their nets (0.2 min
    pins-check-b           PASS  PINS PASS build/revb/src/build/flow/revb/8_finish.def: 352 signal pins and 2 supply pins (VDD 10 shapes, VSS 11 shapes)
                                 equal to build/flow/main/8_finish.def's  (0.0 min
    scan-check-final-a1    PASS  SCAN PASS 16 chains; SCAN PASS build/flow/reva1/9_fix.v (0.1 min, exit 0)
    xprop-check-final-a1   PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/reva1/9_fix.v (0.0 min, exit 0)
    targets-check-a1       PASS  SLVT PASS build/flow/reva1/9_fix.def: 7976 of 100834 cells, 7.9% (limit 28%), RVT 66520, LVT 26338; ASPECT PASS
                                 build/flow/reva1/9_fix.def: die 225.666 x 162.540 um, wid
    liberty-check-a1       PASS  LIBERTY PASS revision A1: slow -0.59 ps (scan_out[7] setup, 698 checks); typical -0.49 ps (fs_out_data[43] setup, 698
                                 checks); fast -0.41 ps (fs_out_data[89] se (0.4 min
    floorplan-check-a1     PASS  check_floorplan: 184 passed, 0 failed (0.2 min, exit 0)
    abstract-check-a1      PASS  ABSTRACT PASS revision A1: M9 metal (VDD 10, VSS 11 pieces, nets from the GDS pin labels through V8, M8) inside the pins
                                 of its net, 373 pin shapes on their net (0.2 min
    pins-check-a1          PASS  PINS PASS build/reva1/src/build/flow/reva1/9_fix.def: 352 signal pins and 2 supply pins (VDD 10 shapes, VSS 11 shapes)
                                 equal to build/flow/main/8_finish.def's i (0.0 min
    masks-check-a1         PASS  MASKS PASS only metal and via layers changed between build/flow/main/8_finish.gds and
                                 build/reva1/src/build/flow/reva1/9_fix.gds (7.8 min, exit 0)
    scan-check-final-b1    PASS  SCAN PASS 16 chains; SCAN PASS build/flow/revb1/9_fix.v (0.1 min, exit 0)
    xprop-check-final-b1   PASS  XPROP PASS 196 edges, two resets of 8 cycles; XPROP PASS build/flow/revb1/9_fix.v (0.0 min, exit 0)
    targets-check-b1       PASS  SLVT PASS build/flow/revb1/9_fix.def: 8407 of 100929 cells, 8.3% (limit 28%), RVT 65542, LVT 26980; ASPECT PASS
                                 build/flow/revb1/9_fix.def: die 225.666 x 162.540 um, wid
    liberty-check-b1       PASS  LIBERTY PASS revision B1: slow -0.62 ps (fs_out_data[127] setup, 698 checks); typical -0.50 ps (fs_out_data[127] setup,
                                 698 checks); fast -0.40 ps (scan_out[12] (0.4 min
    floorplan-check-b1     PASS  check_floorplan: 184 passed, 0 failed (0.2 min, exit 0)
    abstract-check-b1      PASS  ABSTRACT PASS revision B1: M9 metal (VDD 10, VSS 11 pieces, nets from the GDS pin labels through V8, M8) inside the pins
                                 of its net, 373 pin shapes on their net (0.2 min
    pins-check-b1          PASS  PINS PASS build/revb1/src/build/flow/revb1/9_fix.def: 352 signal pins and 2 supply pins (VDD 10 shapes, VSS 11 shapes)
                                 equal to build/flow/main/8_finish.def's i (0.0 min
    masks-check-b1         PASS  MASKS PASS only metal and via layers changed between build/revb/src/build/flow/revb/8_finish.gds and
                                 build/revb1/src/build/flow/revb1/9_fix.gds (8.4 min, exit 0)
    BLOCK PASS: 43 of 43 steps passed

Once this record's excerpts had been read, a second ``make signoff`` on the
same clone took 13 seconds: the layouts, trees, metal-fix stages and views had
nothing to do, and the sign-off runs and own checks were kept on unchanged
inputs, with ``BLOCK PASS: 43 of 43 steps passed`` again.

Every sign-off check that applies passed on all four revisions, ``lock``
among them: the locked limits beside the clone were compared from the
clone's root for A and from each revision's tree for B, A1 and B1, whose
neighbours the tree scripts link in. ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block) and ``faults`` (none listed) are not
applicable, and ``frozen`` not to revision A. Revisions A and B passed the
same 30 and 31 checks as in release 1.1, with the same figures.

Revision A1's check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  structure    6 of 6 items passed, 111 s
    PASS  design       14 of 14 items passed, 186 s
    PASS  crossings    4 of 4 items passed, 376 s
    PASS  frozen       6 of 6 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 535 s
    PASS  equiv        6 of 6 items passed, 691 s
    PASS  bench        14 of 14 items passed, 877 s
    PASS  coverage     3 of 3 items passed, 1167 s
    PASS  power        3 of 3 items passed, 1220 s
    PASS  electrical   13 of 13 items passed, 1272 s
    PASS  parasitics   3 of 3 items passed, 1272 s
    PASS  slack        36 of 36 items passed, 1278 s
    PASS  corners      11 of 11 items passed, 1278 s
    PASS  routing      5 of 5 items passed, 1640 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  rtl          7 of 7 items passed, 1732 s
    PASS  macros       19 of 19 items passed, 1746 s
    PASS  exceptions   3 of 3 items passed, 1953 s
    PASS  constrained  19 of 19 items passed, 1954 s
    PASS  clocks       10 of 10 items passed, 1954 s
    PASS  sdc          22 of 22 items passed, 1954 s
    PASS  gatesim      22 of 22 items passed, 2751 s
    PASS  drc          3 of 3 items passed, 3124 s
    PASS  mutants      2 of 2 items passed, 3376 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

Revision B1's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  structure    6 of 6 items passed, 117 s
    PASS  design       14 of 14 items passed, 148 s
    PASS  frozen       6 of 6 items passed, 341 s
    PASS  crossings    4 of 4 items passed, 444 s
    PASS  equiv        6 of 6 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  parasitics   3 of 3 items passed, 1105 s
    PASS  electrical   13 of 13 items passed, 1105 s
    PASS  slack        36 of 36 items passed, 1112 s
    PASS  corners      11 of 11 items passed, 1112 s
    PASS  coverage     3 of 3 items passed, 1112 s
    PASS  power        3 of 3 items passed, 1411 s
    PASS  rtl          7 of 7 items passed, 1440 s
    PASS  bench        15 of 15 items passed, 1561 s
    PASS  macros       19 of 19 items passed, 1594 s
    PASS  exceptions   3 of 3 items passed, 1804 s
    PASS  constrained  19 of 19 items passed, 1805 s
    PASS  clocks       10 of 10 items passed, 1805 s
    PASS  sdc          22 of 22 items passed, 1806 s
    PASS  routing      5 of 5 items passed, 1829 s
    PASS  ir           2 of 2 items passed, 1902 s
    PASS  gatesim      24 of 24 items passed, 2874 s
    PASS  drc          3 of 3 items passed, 3187 s
    PASS  mutants      2 of 2 items passed, 3410 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

In both metal fixes ``frozen`` held the ports, pins, pin order, outline, base
layers and clock tree against the base revision's final DEF with 0 changes
each. ``goals`` read 0 cells added, removed, resized and moved, 21 (A1) and
22 (B1) nets rerouted against at most 21 and 22, and a drop of 1.3497% and
1.342% against 1.5%. ``equiv`` proved the final netlists against the
resynthesized patched RTL, 15,300 registers in A1 and 15,349 in B1 (two
more than A and B, the prescaler on the two spare flops), and ``rtl``
compared them with the patched RTL. The bench of each fix tree, with its
version 3 capability read and its stamp check in units of 256 cycles, passed
in ``bench`` (14 of 14 items in A1 and 15 of 15 in B1) and on the final
netlists in ``gatesim``.

Figures
=======

=============================================  ==============  ==============  ==============  ==============
Figure (whole sign-off runs of this release)   A               B               A1              B1
=============================================  ==============  ==============  ==============  ==============
setup slack, func, SS                          +33.0 ps        +24.9 ps        +33.0 ps        +24.9 ps
hold slack, worst of SS and FF, both modes     +7.2 ps         +6.2 ps         +7.2 ps         +6.2 ps
setup slack, shift, SS                         +821.8 ps       +780.5 ps       +821.8 ps       +780.5 ps
port skew                                      7.8 ps          6.1 ps          7.8 ps          6.1 ps
drop VDD, VSS (Pad feed)                       1.35%, 1.34%    1.34%, 1.33%    1.35%, 1.34%    1.34%, 1.33%
power at the workload, TT                      156.6 mW        156.2 mW        156.6 mW        156.2 mW
coverage, lines and branches                   98.3%, 96.6%    98.5%, 96.7%    98.3%, 96.7%    98.5%, 96.9%
mutants caught, all and control                90%, 90%        90%, 90%        90%, 90%        90%, 90%
cells added, removed, resized, moved                                           0, 0, 0, 0      0, 0, 0, 0
nets rerouted                                                                  21              22
registers proved by ``equiv``                  15,298          15,347          15,300          15,349
timing views against flat timing               0.59 ps         0.62 ps         0.59 ps         0.62 ps
=============================================  ==============  ==============  ==============  ==============

The metal fixes leave every worst path where it was: A1's and B1's worst
setup and hold are those of A and B to the picosecond. The rerouted nets'
own slacks are in the run record Metal fix of the completion stamp.

Masks that changed
==================

``make masks-check`` compared each base GDS with its metal fix, layer by
layer on the flattened top cell. In both revisions 12 of the 42 layers
differ, all of them metal and via layers, and the other 30 are unchanged:
the well, fin, gate, gate cut, active, select, local interconnect (LIG,
LISD), V0, M1, V7, M8, V8, M9, the threshold voltage layers and the cell
boundaries. M1 holds 7 (A1) and 6 (B1) more shapes than its base, with the
same geometry (no area in the XOR).

=====  ==================  ===================  ==================  ===================
Layer  A1 shapes changed   A1 XOR area (um2)    B1 shapes changed   B1 XOR area (um2)
=====  ==================  ===================  ==================  ===================
M2     259                 0.663                212                 0.518
V1     93                  0.030                88                  0.029
V2     90                  0.029                64                  0.021
M3     271                 1.647                197                 1.250
V3     51                  0.022                54                  0.023
M4     207                 1.012                144                 1.653
V4     44                  0.025                37                  0.021
M5     190                 2.091                99                  2.771
V5     29                  0.022                17                  0.013
M6     60                  2.660                34                  2.311
V6     15                  0.015                4                   0.004
M7     17                  1.328                6                   0.962
=====  ==================  ===================  ==================  ===================

Release 1.1's layouts in this run and from their commit
=======================================================

Revisions A and B of this run came out byte for byte as release 1.1's clean
clone built them: ``1_synth.v``, ``5_place.def``, ``5_place_chains.txt``,
``8_finish.def``, ``8_finish.v`` and ``8_finish.spef`` of both, and the GDS
equal by ``strmcmp`` (only the time stamps of the structures differ). The
frozen design's sources are unchanged in this release, and the metal-fix
stage enters the layout tool through an entry script of its own, so release
1.1's stages keep their hashed inputs.

Before the release run, a fresh clone was also checked out at release 1.1's
own commit (``6c898c8``), given an empty build folder, and both revisions were
built to GDS there at 6 threads (``make finish RUN=main``, and ``make revb``
then ``make -C build/revb/src finish RUN=revb``, 6.7 minutes for both beside
two sign-off runs). The same six files of both revisions equalled those of
release 1.1's clean clone byte for byte, and both GDS were equal by
``strmcmp``, so release 1.1 still builds from its commit to the files
recorded for it.

The metal-fix outputs of this run (``9_fix.def``, ``9_fix.v``, the change
lists and chain files, and the resynthesized ``1_synth.v``) are byte for byte
those of the working checkout's runs from which the run record Metal fix of
the completion stamp and the integration notes took their figures, and each
recorded figure in ``runs/signoff.csv`` passed ``record``.

Not run
=======

* No top has been built on the views of A1 or B1; the abstract and pins equal
  A's and B's, so a top built on those takes them unchanged.
* The notes beside the verdicts are those of release 1.1 (typical-only macro
  views, LVS that traces metal to the cells' pins, DRC on sampled windows,
  five surviving mutants in each revision).
