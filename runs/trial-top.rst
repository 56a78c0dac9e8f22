=========
Trial top
=========

The trial top puts the hand-off views of A1 and B1 to use: the block as
released (abstract, timing views, GDS), one stand-in ``BUFx2_ASAP7_75t_R``
beside every block pin, a 64-bit feedthrough ``thru_in`` to ``thru_out`` over
the block on M9, and Pad straps that feed the block through V9. It is an
integration test, not a chip top, and it has no registers. ``make trial-top``
builds it in each metal-fix tree (``build/reva1/src`` and ``build/revb1/src``)
on top of that revision's layout and signs it off there with
``signoff/trialtop.toml``. The figures below come from the runs named in each
section, all on the sources of commit 87b97e1 unless a section says
otherwise. B1's whole run took the block's own sign-off run of B1 in the
working build. The working build's run of A1 was killed when the machine ran
out of memory, so A1's whole run took the block's run and GDS of the release
run's clean clone (run record Release 1.3 run from a clean clone), whose GDS
equals the working build's by ``strmcmp``.
Release 1.3's ``make trial-top``, one command on a fresh clone of commit
6d77bb1 after that clone's ``make signoff``, laid both tops out again to the
same DEF, and gave the same verdicts and the same pin, track, V9, drop,
port, slack, buffer and mutant figures as the runs below; the other
figures of this record were not compared (run record Release 1.3 run from
a clean clone, section Trial tops).

Release 1.3
===========

A trial top puts the hand-off views of A1 and B1 to use: the block as
released in a 243.0 x 179.82 um outline at (8.64, 8.64) um, one stand-in
``BUFx2_ASAP7_75t_R`` beside every block pin, 64 feedthrough bits routed over
the block on M9, and Pad straps that feed the block through V9. ``make
trial-top`` builds it in each metal-fix tree and signs it off with
``signoff/trialtop.toml``. Neither ``make signoff`` nor CI runs it.

.. image:: ../doc/trialtop.png
   :alt: Trial top of A1: Pad straps over the block, V9 arrays onto its M9 straps

The picture ``doc/trialtop.png`` (``make trial-top-picture``, drawn from the
top's merged GDS in release 1.3's run) shows the trial top of A1: the
block's outline in white with its M9 supply straps in grey, the top's 8.4 um
Pad straps hatched in magenta across them, the V9 arrays in yellow at every
crossing of a Pad strap with a block strap of its own net, and the top's own
M4 and M5 wiring to the block's pins at the north, south and west edges.

The figures below come from release 1.3's run of ``make trial-top`` on a
fresh clone of commit 6d77bb1 (run record Release 1.3 run from a clean
clone, section Trial tops). Up to release 1.3 this table stood in the
README.

=========================================================  ====================  ====================================  ======================
Item                                                       Limit                 A1                                    B1
=========================================================  ====================  ====================================  ======================
Sign-off verdict                                           SIGNOFF PASS          SIGNOFF OPEN, 30 passed, open:        the same
                                                                                 ``ir`` (a ``tool:`` row)
Sign-off's own top drop (``tool:`` row)                    1.5% per rail         ``VDD`` 5.14% (36 mV at the block's   5.13% (35.9 mV), 0.52%
                                                                                 centre), ``VSS`` 0.52%
Block pins reached from the top                            all, on M4 and M5     352 (54 on M4, 298 on M5)             352 (54, 298)
Feedthrough over the block on M9                           first legal tracks    bits 35 and 36 at 1.056 um from       same
                                                           beside a strap of     ``VDD`` and 1.064 um from ``VSS``
                                                           each net
V9 onto the block's straps                                 every crossing, 21.6  157 arrays (80 ``VDD``, 77 ``VSS``)   same
                                                           um apart
Top's drop, own check in place of sign-off's               1.5% per rail         0.92% (``VDD``), 1.22% (``VSS``)      0.94%, 1.22%
Block's drop plus the top's                                3% per rail           2.27%, 2.56%                          2.28%, 2.55%
Flat against view-based port slack, every corner and mode  2 ps                  0.50 ps                               0.56 ps
Setup, hold slack of the top's ports                       0 ps or better        +33.9 ps, +25.4 ps                    +34.9 ps, +24.8 ps
Pair-hop cycles through the top                            5,500                 5,295                                 5,295
Stand-in buffer and wire over the 30 ps allowance          30 ps a port (the     220 of 351 data ports                 212 of 351
                                                           locked budgets)
Mutants caught at the top, all and control                 85%, 70%              86.7%, 70%                            86.7%, 70%
=========================================================  ====================  ====================================  ======================

Sign-off's ``ir`` check alone (``signoff run signoff/trialtop.toml -D
revision=a1 --only ir``, sign-off 1.6d, 88 s) was run again on A1's trial
top in the working build on 2026-12-27, to see whether the row still holds.
It read the same figure, so the row stays::

    fail drop/VDD: 5.1409 % (at most 1.5), 36 mV at u_upmixer (114.8, 89.91) [open: tool: ...]
    SIGNOFF PARTIAL trialtop-a1 (not signed off): 0 passed; open: ir; not run: ...

Outline and origin
==================

``flow/trialtop/floorplan.py`` reads the block's abstract and places the
block at R0 with its origin at (8.64, 8.64) um in an outline of 243.0 x
179.82 um. 8.64 um is the least common multiple of the row height (0.27 um)
and the kit's track pitches from M1 to Pad, so every block pin lies on one of
the top's own tracks. The margins are one grid step on the west, south and
north, where the top's pins, the buffers and their wires sit, and 8.694 um on
the east, which only the Pad straps' ends and the margin grid use.

Every top port keeps the block's name, edge and order and sits opposite its
block pin, ``fs_*`` on the north edge on M5, ``job_*`` on the west edge on M4,
clock, reset, tick and scan on the south edge on M5. ``thru_in`` is on the
south edge and ``thru_out`` on the north, each bit on the free M5 track
nearest its M9 track. A buffer stands two rows out from each block pin, the
feedthrough's buffers six rows out, and ``clk`` gets a ``BUFx4_ASAP7_75t_R``.
Synthesis joins each feedthrough bit through a buffer of its own choice, and
the floorplan replaces it with the two planned ones. The floorplan stage
fails unless every net then joins exactly two pins.

Pins and tracks
===============

Both tops routed with no overflow in global routing and no violation at the
end of detailed routing (261 after its first pass, none after the second). ``flow/trialtop/pin_access.py``
(``make trial-top-checks``) finds, for every block pin, a wire of the pin's
net on the pin's own layer over the pin shape:

========  ======  =======  ============  ===============================
Revision  Layer   Pins     Reached       On the top's tracks, under OBS
========  ======  =======  ============  ===============================
A1        M4      54       54            54, 54
A1        M5      298      298           298, 298
B1        M4      54       54            54, 54
B1        M5      298      298           298, 298
========  ======  =======  ============  ===============================

The abstract's M1 to M8 obstruction covers every pin shape, and the router
reached every pin through it from the die edge, so the obstruction is no
fault. The check classes an unreached pin as off the track grid or covered by
the obstruction. Its self-test (``make trial-top-selftest``) fails it on the
final DEF with the block moved 24 nm east (286 of 352 pins unreached, off the
track grid) and on one with the wiring to ``clk`` cut (``unreached clk``).

Over the block only M9 is open, between the supply straps. The plan spreads
62 feedthrough bits over nine of the ten gaps and puts bits 35 and 36 on the
first legal tracks of the gap from the ``VDD`` strap at 124.8 to 126.4 um to
the ``VSS`` strap at 143.6 um. While the detailed router runs, narrow M9
blockages of the wire's own width cover every other track of that gap, and
they are removed before the layout is saved. ``flow/trialtop/tracks.py``
reads the crossings from the final DEF:

===  ====  ===========  ============================  ==========================
Bit  Gap   x (um)       Spacing to the strap (um)     Planned
===  ====  ===========  ============================  ==========================
35   5     127.476      1.056 to ``VDD``              first track beside ``VDD``
36   5     142.516      1.064 to ``VSS``              first track beside ``VSS``
===  ====  ===========  ============================  ==========================

Every one of the 64 bits crosses on one M9 segment over the length of the
straps, and no bit comes nearer a strap than 1.056 um. A first try that
blocked the gaps during global routing sent 22 bits round the block through
the margins, since a gap with one free track reads as full to the global
router. The self-test fails the check on a plan whose ``VDD``-side track is
moved one track east.

Supply
======

Grid
----

Pad straps 8.4 um wide run east-west over the whole outline, ``VDD`` centred
7.4 um + 21.6 k above the block's lower edge and ``VSS`` 10.8 um higher, so
each net crosses every M9 strap of its net 21.6 um apart with the first and
last crossing within 21.6 um of the strap's ends, and 2.4 um of Pad spacing
stays between the nets. The buffers' rails climb through M5 to M8 straps,
which the block's obstruction keeps out of its outline, to a pair of M9
straps in each of the west and east margins.

The kit's DRC deck takes V9 cuts of exactly 40 nm (rule ``V9.W.1``), while
the technology LEF's rule for V9 generates 32 nm cuts and its fixed via is
100 nm square. The first full run of the deck failed ``V9.W.1`` 157,810 times
on the generated arrays. ``flow/trialtop/grid.tcl`` replaces them with
arrays of 40 nm cuts on a 100 nm pitch, 20 nm inside both edges of both
straps. The same run failed LVS on the missing Pad layer, which the kit's
layer map for the GDS stops short of, and the GDS merge now maps Pad to 96.

=========  ============================  ============  ======
Net        Onto                          V9 arrays     Cuts
=========  ============================  ============  ======
``VDD``    the block's 10 M9 straps      80            103,680
``VSS``    the block's 11 M9 straps      77            103,488
``VDD``    the margins' M9 straps        16            21,504
``VSS``    the margins' M9 straps        14            18,816
=========  ============================  ============  ======

A full crossing holds 1,344 cuts, and the ten ``VDD`` crossings at the
straps' north ends, where the top Pad strap overhangs them, 960 each.

Feed
----

A chip grid would go on past the outline on both sides, so every Pad strap is
fed at both of its ends. That alone cannot carry the block's current: with the
block's 223 mA a rail and Pad at 0.401 ohm a square, the top's share reads
9.74% on ``VDD`` and 10.01% on ``VSS`` in A1. The feed points of
``signoff/trialtop.toml`` (written by ``flow/trialtop/feed_points.py``)
therefore also take four columns over the block, 48 um apart along every
strap, where a chip's bumps or its upper grid must land on the straps.

Drop
----

Sign-off's drop at this level (``ir``) draws the block's whole current at
one node, the centre of the bounding box of the block's pins of each net.
For ``VDD`` that is (114.8, 89.91) um, on no ``VDD`` strap, and the top
reads 5.14% in A1 and 5.13% in B1. For ``VSS`` the centre falls on a strap
and the top reads 0.52%. That check can't serve a hardened block whose
current enters along twenty straps, so it stands in ``signoff/pending`` as a
``tool:`` row. ``flow/trialtop/top_drop.py`` stands in for it: it solves the
top's Pad straps, the V9 arrays and the block's M9 straps between crossings
with sign-off's sheet and cut resistances, and draws each cell's current of
the block's own sign-off run (``power/instances.tsv``, with the 4 mW that its
limits add to each macro) at the V9 crossing nearest the cell. Its self-test
fails it with the feed at the straps' ends alone.

============  ========  ==================  ==================  ========
Revision      Rail      Block (own run)     Top (own check)     Sum
============  ========  ==================  ==================  ========
A1            ``VDD``   1.35% (9.45 mV)     0.92% (6.42 mV)     2.27%
A1            ``VSS``   1.34% (9.36 mV)     1.22% (8.55 mV)     2.56%
B1            ``VDD``   1.34% (9.39 mV)     0.94% (6.59 mV)     2.28%
B1            ``VSS``   1.33% (9.29 mV)     1.22% (8.55 mV)     2.55%
============  ========  ==================  ==================  ========

Each sum stays within the 3% of the requirements. The block's figure is its
own run's, with its feed at the worst phase of a scan over one pitch, which
stays an upper bound for the trial's phases.

Timing
======

The top has no registers, so its port budgets count from a virtual clock
``reference`` that stands for the chip's clock at the block's reference
register (``constraints/trialtop_func.sdc`` and ``trialtop_shift.sdc``). Its
latency, early and late, is the arrival at ``u_upmixer/clk`` in the session
plus the block's own latency from that pin to the reference register at the
pin's slew, from tables that ``make trialtop-latency`` writes from each
revision's layout and sign-off's extraction
(``constraints/trialtop_block_a1.tcl``). The feedthrough's ends use a second
virtual clock ``crossing`` at the midpoint of that arrival, since both ends
stand for registers of the chip's tree. Both keep ``clk``'s locked period and
uncertainty. The bound on ``rst_n`` and ``ref_tick`` is 888 ps less the
latency of the synchronizer's first stage that the view's setup arc carries
(636.6 ps for ``rst_n`` at SS in A1), and 888 ps in a flat session.

Port comparison
---------------

``make trialtop-ports-a1`` times the top flat, with the top's final netlist
linked to the block's and both levels' parasitics from their sign-off runs
(the block's read with ``-path u_upmixer``), and again with the block's
timing view, and compares the worst setup and hold slack at every top port.
In the first comparison the block's views had been written with the layout
tool's own extraction of the database, and sign-off's extraction of the same
layout put the two runs up to 13.08 ps apart in A1 (``job_cmd_pair[1]``
setup at SS) and 11.15 ps in B1, 254 and 430 checks over the 2 ps limit.
With the layout's own extraction in the flat run they agreed within 0.55 ps,
so the views were at fault. ``make views`` now writes them with the
parasitics that sign-off extracts (``flow/extract.tcl``, OpenROAD on the
final DEF with the kit's via resistances, whose SPEF of A1 is byte for byte
sign-off's). After that change:

=====  ======  =======  =======  =======
Rev    Mode    SS       TT       FF
=====  ======  =======  =======  =======
A1     func    -0.50    -0.36    -0.26
A1     shift   -0.50    -0.36    -0.26
B1     func    -0.56    -0.37    -0.24
B1     shift   -0.55    -0.37    -0.24
=====  ======  =======  =======  =======

Each cell is the worst difference, view less flat, in ps, over 954 checks
(477 ports, setup and hold). The worst ports are setups: ``fs_out_data[121]``
at SS and ``fs_out_last`` at TT and FF in A1, ``job_done_status[1]``,
``job_done_valid`` and ``job_done_stamp[21]`` in B1. The reference arrival through the view lies
within 0.14 ps of the flat one. ``make trialtop-ports-selftest`` fails the
comparison on A1's slow view with the hold arc of ``fs_in_valid`` shifted by
3 ps (``func slow fs_in_valid hold``, -3.01 ps against -0.09 ps unspoiled).

Stand-in buffers
----------------

``make trialtop-buffers`` lists each stand-in buffer and its wire to the
block pin at SS, late, with the 5% derate. The wire is at most 0.3 ps. The
buffer takes 29.6 to 42.1 ps into a block input and 39.8 to 45.0 ps into an
output's 4 fF, so the 30 ps that the budgets leave for it is exceeded at 220
of the 351 data ports of A1 and 212 of B1: every output, and the inputs
whose buffer sees the longer wires (``scan_en`` at 39.9 ps is the worst). The
feedthrough's buffers take 35.7 and 45.4 ps and its crossing wire 2.8 ps.
Timing still passed at every corner and mode (section Sign-off), so the
shortfall costs slack and no check, but a chip's real driver of this size
would need about 15 ps more at the outputs than the budgets allow. The ports
over 30 ps, as ``flow/trialtop/buffer_table.py`` lists them:

.. code-block:: text

    A1: fs_in_ready, fs_out_last, fs_out_valid, job_cmd_ready, job_cmd_valid,
        job_done_valid, ref_tick, rst_n, scan_en,
        fs_in_data[3,16,22,29:30,42,49:50,74:75,80,89,100,102,113,119,123,126:127],
        fs_out_data[0:127], job_cmd_pair[1,5], job_done_pair[0:7],
        job_done_stamp[0:31], job_done_status[0:1], scan_in[3,5:7], scan_out[0:15]
    B1: fs_in_ready, fs_out_last, fs_out_valid, job_cmd_ready, job_cmd_valid,
        job_done_valid, scan_en, fs_in_data[3,15:16,21:22,29,42,80,86:87,95,100,104,119],
        fs_out_data[0:127], job_cmd_pair[1:2,4,6], job_done_pair[0:7],
        job_done_stamp[0:31], job_done_status[0:1], scan_in[7], scan_out[0:15]

Testbench
=========

The block's testbench runs through the top with the define ``TRIALTOP``:
the same eleven runs and workload, and a feedthrough check in every run that
walks a one and then a zero across ``thru_in`` and compares all 64 outputs at
each step. The workload measured 5,295 cycles per pair-hop in A1 and B1,
against the goal of 5,500. The sign-off fault
``tests/faults/trialtop_swapped_bits.patch`` swaps bits 17 and 18 in
``rtl/trialtop.sv``, and every run then fails with ``feedthrough bit 17:
thru_out 0000000000040000 for thru_in 0000000000020000``.

Sign-off draws its own mutants at this level, over every module of the top
and the block. In the first whole run of A1 the testbench caught 24 of the
30 of the draw over all modules (80%, against 85%). Two of the six
survivors were real gaps of the stimulus, and the testbench now covers them:
the pairs run holds ``fs_out_ready`` high half the time, which stops the
statistics pass at issue just before bin 256 and drops a context beat under
the mutant that takes the bin bound four stages early, and the levels case
ends with two hops of a quadrature tone whose cross-power exponents reach 41
and 43, which sets bit 62 of a context word. The other four change nothing
that a port can show, and the testbench's notes (section Weaknesses) say
why. After the change B1's run caught 26 of 30 (86.7%) and 14 of the 20 in
control logic (70%, against 70%).

Faults found in the hand-off
============================

* Timing views written with the layout tool's own extraction. Against
  sign-off's extraction, flat and view-based port slack lay up to 13.08 ps
  apart (A1). The views are now written with sign-off's extraction, and all
  four revisions' views were rebuilt (commit ad96cc1).
* RTL checks that judge registers before the first reset. The top's gate
  simulation from random starts, where the block runs as RTL, failed at time
  0 on ``bank 0 sees two reads in one cycle``. In A1 and B1 the checks now
  wait for a reset of 8 cycles (commit 2069b0e). A and B, whose sources are
  frozen, keep them as they were.
* Integration notes silent on where the Pad straps must be fed. The top's
  drop read 9.74% and 10.01% with the straps fed at their ends, and the notes
  now say where a top must feed them (section Trial top).

The kit's own mismatch of V9 cut sizes between its technology LEF and its
DRC deck is a finding for any top on this kit and is in the notes too.

Sign-off
========

Both tops were signed off whole from their trees, B1 into
``build/signoff/trialtop-b1`` and A1 into ``build/signoff/trialtop-a1``
(``signoff run signoff/trialtop.toml -D revision=b1 --record``, and the same
for A1), after the first whole runs had failed on the faults above. The
verdicts:

.. code-block:: text

    SIGNOFF OPEN trialtop-b1 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF OPEN trialtop-a1 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

Lines of B1's run. A1's differ only in the figures of the table below.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       1 of 1 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 5.1284 % (at most 1.5), 35.9 mV at u_upmixer (114.8, 89.91) [open: tool: ...]

======================  ================  ================  ================
Figure                  A1                B1                Bar
======================  ================  ================  ================
setup slack (SS)        +33.9 ps         +34.9 ps          0
hold slack (FF)         +25.4 ps          +24.8 ps          0
power                   156.6 mW         156.2 mW          (the block's run)
pair-hop cycles         5,295             5,295             5,500
mutants, all, control   86.7%, 70%           86.7%, 70%        85%, 70%
coverage, lines         98.3%           97.9%             90%
drop, sign-off's        5.14%, 0.52%      5.13%, 0.52%      1.5% (``tool:`` row)
======================  ================  ================  ================

The worst setup path of B1 at SS is the input ``fs_out_ready`` into the
block's view, and its worst hold at FF the input ``fs_in_data[58]`` into the
view (24.8 ps), with the feedthrough ``thru_in[47]`` to ``thru_out[47]``
next at 29.0 ps. The ``tool:`` row keeps both verdicts at
SIGNOFF OPEN rather than PASS.

Not checked
===========

DRC ran on the windows that sign-off samples (90 of the die's 450), and LVS
traced metal to the cells' pins with the block taken at its pins. Sign-off's
drop at this level is the ``tool:`` row above, and the own check that stands
in for it models the Pad straps and V9 arrays as resistor chains and the
block's current at its crossings, not a full solve of the merged grid. The
buffer and wire delays are late arrivals at SS only.
