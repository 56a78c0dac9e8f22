==================================================
Surround floor of revision B (release 1.4)
==================================================

Release 1.4 mends the surround floor of revision B. The requirements (section
Final RTL drop, rev B) have a transient bin's surround gains "drop to a
programmed floor". A drop lowers a gain and never raises it, so a flagged
bin's surround gain is::

    gs = min(cs[coh], floor)

Releases 1.1 to 1.3 replaced ``cs[coh]`` by the floor whatever its side of
the curve. This record covers the fault, the mend and its tests, the new
layouts of B and B1, their sign-off runs, their views and B1's trial top.
Revisions A and A1 do not change.

The fault
=========

``umx_steer`` in the revision B patch selected the floor for every flagged
bin::

    assign gain_surround = transient[3] ? surround_floor : coherence_surround;

and the model's ``steer`` did the same, so the testbench's expected outputs
agreed with the RTL. A pair's first hop starts from a zero context, so every
bin with power in either channel is flagged, and each flagged bin restarts the
cross-bin recursion, so a bin with power in both channels usually reads as
fully coherent, where the reset curve gives ``cs[0] = 0``. With the detector
on and any floor from 1 to 1023, both surrounds of such a hop played at the
floor's gain where the curve gave silence, and so did every coherent
transient bin whose curve gain lies below the floor.

The mend
========

* ``umx_steer`` (``eco/revb_rtl.patch``) compares the floor with the curve's
  gain, ``floor_below = surround_floor < coherence_surround``, and takes the
  floor only for a flagged bin where it is below. Both operands are
  registers of the same stage, so the comparator and the select sit between
  two registers of the steering pipeline.
* The model's ``steer`` (``eco/revb_model.patch``) takes the smaller of the
  two for a flagged bin.
* The specification (section Revision B) gives the one rule; the design
  review's findings H5 and H6 and the revision B notes say what holds now.

Revision B1 is built from revision B's tree, so it takes the mend with the
stamp patches on top of it. Revision A's RTL has no floor and does not
change.

Tests
=====

* Transient case (``model/gen_cases.py`` in the revision B patch). It ends
  with two first hops of a tone in both channels at ratio 2^10 and fast-attack
  shift 15, where all 256 bins are flagged: pair 20 under a coherence curve
  with every ``cs`` entry 0 and floor 376, and pair 21 under every ``cs``
  entry 1023 and floor 100. The generator requires every flagged bin's
  surround gain to be 0 in pair 20 and 100 in pair 21, pair 20's surround
  values (512 to 1023 of the value order) all zero and pair 21's not all
  zero. The testbench compares every output beat with the model.
* Statistics and steering unit test (``tests/unit/stats``). Its vector
  script counts the pass 2 bins of its two transient jobs whose surround
  differs between the floor and ``cs[coh]``, by flag and by the floor's side
  of the curve, and fails unless each of the four classes holds 16 bins. It
  gave 172 (flagged, floor below), 121 (flagged, floor above), 112 and 90
  (unflagged, below and above). A copy with the bar at 150 failed:
  ``FAIL: the transient jobs need 150 bins of each surround class; flagged,
  floor above the curve ...: 121 bins; ...``.
* Model tests: ``test_floor_drops_a_flagged_gain_and_never_raises_it`` steers
  2,000 random bin words, flagged and not, under a curve whose ``cs`` entries
  lie on both sides of the floor, and requires all four classes;
  ``test_flagged_bins_attack_and_restart`` now expects ``min(cs, 77)``.

With the new model and tests and the old RTL (``make revb`` with only the
RTL patch left as it was), on this machine:

.. code-block:: text

   tests/unit/stats/run.sh
     cycle 4623: bin 29 pass 2 front 00000008ffffffff, expected 0000000600000000
     FAIL: 239 mismatches
   make revb-bench (signoff --only design,bench)
     FAIL  bench        14 of 15 items passed, 44 s
       fail run/test=transient: BENCH FAIL: fs_out beat 322 (audio beat 102 of
       a type 1 message): expected 0000000000000000000000b78380e2268,
       got 000005548005fc80054600b78380e2268

Beat 322 is the first surround beat of the case's first job, pair 80's first
hop (floor 300, reset curve). With the old model the new generator stopped at
``floor job of pair 20: flagged bins [0, 1, 2, 3, 4, 5, 6, 7] do not take
gain 0``, and the two model tests failed. With the mend: the unit test
passed (``PASS: every comparison failed on its bad input``), ``make
revb-bench`` gave design 14 of 14 and bench 15 of 15, and the model tests of
the B tree 23 passed. Every other case of revision A came back unchanged from
the patched generator (``PASS: 389384 lines of revision A's cases agree, 2
capability words read B``).

Layouts
=======

B1 is a metal-only change of B's routed layout, and the mend changes B's
cells, so B was laid out again in revision A's outline and pins by the same
flow (``make finish RUN=revb THREADS=8`` in the revision B tree), and B1's
metal-fix stage ran on the new layout (``make metal-fix``, 6 threads). The
floorplan, pins, spare clusters and grid come from the same scripts as
before, and the scan chains came out as before: 959 flops, or 960 in chains 5,
10 and 15.

The layout figures below come from each stage's own reports in the revision B
tree (``build/flow/revb``) and from the metal-fix stage's reports in the B1
tree, all with the layout tool's own extraction:

=====================================  ==============  ==============  ==============
Figure                                 B, release 1.3  B, release 1.4  B1, release 1.4
=====================================  ==============  ==============  ==============
Registers                              15,347          15,347          15,349
Scan netlist utilization, no spares    49.04%          49.09%          as B
Farthest register from a spare         18.75 um        19.07 um        as B
WNS after placement, SS                +11.3 ps        +2.3 ps
Setup, hold after clock tree           +27.9, +6.0 ps  +8.1, +5.7 ps
Global route overflow, last pass       17              8
Router violations                      0               0               0
Setup, hold of the final layout        +17.0, +6.5 ps  +21.0, +5.4 ps  -1.4, +5.4 ps
=====================================  ==============  ==============  ==============

The release 1.3 column is that release's rows of ``runs/runs.csv`` and its
README. The metal-fix stage's own timing of B1 reads -1.4 ps at the slow
corner on the change's own path, from ``spare_00_flop`` (prescale bit 1,
whose QN drives five pins) through the two AO22 of the enable into the carry
chain of ``u_jobctl.cycle_count[20]``. Release 1.3's B1 read +17.0 ps in
the same stage; why the path lost that room on the new layout was not
traced. Sign-off's extraction reads it at +8.0 ps (below), so it is met, with
the smallest margin of the four revisions.

B1's change list (``eco/change_list.py``) found the counter, its clear and the
capability decode by query on the new netlist, and ``check_change.py`` passed
every state of the counter and prescaler (134 M patterns), 3,000 cycles and
the capability word at every address. It uses the same eight gates and two
flops as before but for the capability bit, which is now an OR in
``spare_11_ao22``, and the prescaler's bit 0 joins chain 1 after
``u_fft...u_lane.multiplicand_sum[12]`` through ``spare_01_buf0``. The stage
routes 21 nets again (was 22), which ``signoff/revision_b1.toml`` lists.

The views of B and B1 were built again (``make views``). Their timing views
and constraints changed; their abstracts did not. A's and A1's views came out
byte for byte as committed.

Sign-off
========

``make signoff SIGNOFF_REVISIONS=b,b1 THREADS=12 SIGNOFF_JOBS=4`` in the
working checkout's build (commit c6174cf, whose B and B1 sources, views and
sign-off settings are those of the release commit) ran from 19:00 to 21:45
UTC (164 minutes) and ended ``BLOCK PARTIAL: 27 of 27 steps passed``: every
layout step (no-ops after the layouts above), the views, both sign-off runs
and the own checks of B and B1. The verdict is partial because A's and A1's
sign-off runs and checks were left out; their layouts, views and sources did
not change. The two runs went one at a time (the memory rule counted 25.9
and 28.2 GiB), and CI ran beside the first for 28 minutes::

    signoff-b   SIGNOFF PASS upmixer-b: 31 passed; not applicable: antenna, levels, faults (81.5 min, peak 20.8 GiB)
    signoff-b1  SIGNOFF PASS upmixer-b1: 31 passed; not applicable: antenna, levels, faults (80.9 min, peak 21.2 GiB)

Both judged ``lock`` (2 of 2), ``rebuilt`` (6 of 6, the new views),
``frozen`` (B against A's final DEF, B1 against B's with base layers and
clock tree), ``goals`` (B1: no cell added, removed, resized or moved, 21 nets
rerouted, drop 1.319%) and ``record`` (17 of 17, against ``runs/signoff.csv``
as release 1.3 left it: B1's setup slack moved 16.9 ps of the 17.8 ps
allowed). Own checks: scan shift through all 16 chains, four-state reset,
SLVT share 9.0%, aspect ratio 1.388, views against flat timing within
0.60 ps, floorplan (181 and 184 items), abstract, pins equal to A's, and B1's
masks (``MASKS PASS``, M2 to M7 and V1 to V6 changed).

B1's check lines, the last block run (``build/signoff_block/signoff-b1.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 118 s
    PASS  size         2 of 2 items passed, 130 s
    PASS  structure    6 of 6 items passed, 152 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  design       14 of 14 items passed, 223 s
    PASS  frozen       6 of 6 items passed, 565 s
    PASS  equiv        6 of 6 items passed, 806 s
    PASS  lvs          7 of 7 items passed, 868 s
    PASS  crossings    4 of 4 items passed, 1289 s
    PASS  coverage     3 of 3 items passed, 1447 s
    PASS  electrical   13 of 13 items passed, 1799 s
    PASS  parasitics   3 of 3 items passed, 1802 s
    PASS  slack        36 of 36 items passed, 1808 s
    PASS  corners      11 of 11 items passed, 1810 s
    PASS  rtl          7 of 7 items passed, 1888 s
    PASS  bench        15 of 15 items passed, 2089 s
    PASS  power        3 of 3 items passed, 2584 s
    PASS  routing      5 of 5 items passed, 2628 s
    PASS  exceptions   3 of 3 items passed, 2764 s
    PASS  constrained  19 of 19 items passed, 2765 s
    PASS  clocks       10 of 10 items passed, 2765 s
    PASS  sdc          22 of 22 items passed, 2766 s
    PASS  ir           2 of 2 items passed, 2880 s
    PASS  macros       19 of 19 items passed, 3212 s
    PASS  gatesim      24 of 24 items passed, 4218 s
    PASS  drc          3 of 3 items passed, 4648 s
    PASS  mutants      2 of 2 items passed, 4838 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS upmixer-b1: 31 passed; not applicable: antenna, levels, faults

The B column of the clock table in the integration notes comes from ``make
clock-report RUN=revb`` in the revision B tree on the views' extraction
(``build/views/revision_b/extracted.spef``, sign-off's extraction run by
``make views``); its mean register latency, 268.9 ps at SS, agrees with
sign-off B's 268.9 ps.

=============================================  ==============  ==============  ==============
Figure (sign-off)                              B, release 1.3  B, release 1.4  B1, release 1.4
=============================================  ==============  ==============  ==============
setup slack, func, SS                          +24.9 ps        +26.0 ps        +8.0 ps
hold slack, every mode and corner              +6.2 ps         +5.3 ps         +5.3 ps
setup slack, shift, SS                         +780.5 ps       +818.0 ps       +818.0 ps
port skew at SS                                6.1 ps          8.6 ps          8.6 ps
static drop, VDD and VSS                       1.34%, 1.33%    1.32%, 1.30%    1.32%, 1.30%
power at the workload, TT                      156.2 mW        156.6 mW        156.6 mW
synthesized cells (sign-off's count)           90,975          91,403          90,677
coverage, lines and branches                   98.5%, 96.7%    98.6%, 97.0%    98.6%, 97.2%
mutants caught, all and control                90%, 90%        90%, 90%        90%, 90%
wire length                                    623,244 um      625,405 um      625,640 um
DRC markers in stock rules, not judged         80,911          80,446          80,446
=============================================  ==============  ==============  ==============

B's worst func path at SS (+26.0 ps) runs in lane 1 of the transform, from
``sine_negate_late`` to ``cosine_minus_sine[17]``; the next three (+28.8 to
+29.7 ps) run from ``u_stats.u_bins_real.result[16]`` into the statistics
word's encoder, and the fifth into the overlap-add's sum. The new comparator
sits between two registers of the steering pipeline and is not among these
five. B1's worst path is the prescaler's, above. The five surviving mutants are those of revision A's
list (Own verification checks, section Surviving mutants); none lies in the
steering unit.

Trial top of B1
===============

B1's trial top was built again on the new views with ``make trial-top
TRIAL_REVISIONS=b1 THREADS=6``; A1's is release 1.3's and did not change.
The first run, from 21:47 UTC, passed the block's own run, the top's layout
with its own checks and self-tests, and the top's sign-off (SIGNOFF OPEN, as
below), but failed the port comparison::

    PORTS FAIL revision B1: func slow -13.40; func typical -11.85; func fast -10.05;
      shift slow -13.40; shift typical -11.85; shift fast -10.05 ps; limit 2 ps; 1406 failures
      func slow rst_n setup differs by -13.40 ps (flat 809.62, view 796.21)
      func fast fs_in_data[0] hold differs by +2.29 ps (flat 44.32, view 46.61)

The top's constraints take the block's inner clock latencies from
``constraints/trialtop_block_b1.tcl``, which ``make trialtop-latency-b1``
writes from B1's routed layout, and that table was still release 1.3's:
reference register ``u_steer.left_sine[2]``, where the new views count the
port budgets from ``u_config.coherence_curve[252]``, and latencies 8.9 to
15.1 ps longer at the slow corner. The table was written again from the new
layout (commit 276c5ac), and the whole ``make trial-top TRIAL_REVISIONS=b1``
ran again from 22:29 UTC. The top's layout does not read the table, so it
was kept (its stage inputs had not changed).

The second run ended ``TRIAL PARTIAL: 6 of 6 steps passed`` at 23:08 UTC
(the verdict is partial because A1's top and the port comparison's self-test
on A1's view were left out):

=====================================================  ==============================  ==============================
Item                                                   B1, release 1.3                 B1, release 1.4
=====================================================  ==============================  ==============================
Sign-off verdict                                       SIGNOFF OPEN, 30 passed,        the same
                                                       open: ``ir`` (a ``tool:`` row)
Sign-off's own top drop, ``VDD`` and ``VSS``           5.1284%, 0.52257%               5.1421%, 0.524%
Top's drop, own check                                  0.94%, 1.22%                    0.92%, 1.23%
Block pins reached, M4 and M5                          54, 298                         54, 298
Feedthrough bits over the block on M9                  64, first legal tracks          the same
Top's setup and hold slack, sign-off                   +34.9, +24.8 ps                 +33.7, +25.2 ps
Flat against view-based port slack                     0.56 ps                         0.55 ps
Data ports whose stand-in buffer is over 30 ps at SS   212 of 351                      223 of 351
=====================================================  ==============================  ==============================

The top's run judged ``lock`` and ``record`` (against the trial top's rows
of ``runs/signoff.csv``, which were not renewed) and passed them::

    PASS  ports-trialtop-b1  PORTS PASS revision B1: func slow -0.55; func typical -0.34; func fast -0.27;
          shift slow -0.55; shift typical -0.34; shift fast -0.27 ps; limit 2 ps
    OPEN  ir  fail drop/VDD: 5.1421 % (at most 1.5), 36 mV at u_upmixer (114.8, 89.91) [open: tool: ...]
              drop/VSS: 0.524 % (at most 1.5), 3.67 mV at u_upmixer (122.8, 89.945)

The own drop check stands in for sign-off's as before (``signoff/pending``,
the ``tool:`` row). The trial top's picture, ``doc/trialtop.png``, is A1's
and was not drawn again.

Sign-off figures on record
==========================

``runs/signoff.csv`` held release 1.3's figures of B and B1, against which
both runs above judged ``record``. The design changed, so each was renewed
with the checks that give them, from its tree on the same layouts
(``signoff run signoff/upmixer.toml -D revision=b --only
bench,placement,size,constrained,exceptions,slack,power,routing,record
--record``, and the same with ``revision=b1``). Both ended ``SIGNOFF PARTIAL`` with
their eight checks passed and ``record``: ``15 figures were written to
runs/signoff.csv, not compared``, and gave the same figures as the whole runs
(setup +26.0 and +8.0 ps, hold +5.3 ps, 91,403 and 90,677 synthesized cells,
156.6 mW). Their B and B1 rows replace the old ones in ``runs/signoff.csv``;
every other row is as it was.

Not run, and weaknesses
=======================

* A's and A1's sign-off runs, their own checks and A1's trial top were not
  run again; their figures are release 1.3's. Their layouts, views and
  sources did not change: in this build A's stage reports gave release
  1.3's figures and A's and A1's views came out byte for byte as committed.
* The runs of B and B1 were made in the working checkout's build, not on a
  fresh clone. The B and B1 trees they ran from differ from the release
  commit's only in documents (the interface and integration notes, the
  specification's wording of the stamp's version table in B1's tree) and in
  ``runs/``.
* B1's setup margin is 8.0 ps at SS, on the prescaler's path; the metal-fix
  stage's own timing reads it at -1.4 ps. It is met at sign-off, and no
  other metal-only change was tried.
* The unit tests ran in Verilator only; the four-state simulator did not run
  them.
* The capability word of B and B1 is unchanged (0x0000012B and 0x0000032B),
  so software can't tell release 1.4's B and B1 from the earlier ones.
* ``tests/unit/io/faults.sh`` was not run.
