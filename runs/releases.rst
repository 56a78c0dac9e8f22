==============================================
Release points and revision A from its tag
==============================================

Tags do not travel with a clone of the branch, so the release points are kept
in ``runs/releases.csv``, one row a release with its tag, full commit and
message. ``make tags`` reads that file and creates each annotated tag in the
clone at hand. It leaves a tag that already points at the listed commit, and
fails on a tag that points elsewhere or a commit that the clone does not have::

    rev-a b39baea tagged
    rev-b 4858c95 tagged
    RELEASES PASS 2 release tags

    RELEASES FAIL rev-b: commit 4858c968d030b762be7802804512962dd17db433 is not in this clone
    RELEASES FAIL rev-b already points at dd3b49e5e4ea7b43d28c6a9e54de5b756fdf00fa, not 4858c958d030b762be7802804512962dd17db433

The two failures came from a copy of the file with one digit of a commit
changed, and from a clone in which ``rev-b`` had first been put on another
commit by hand.

=======  ========  =====================================================
Tag      Commit    Release
=======  ========  =====================================================
rev-a    b39baea   revision A signed off
rev-b    4858c95   revision B signed off in revision A's outline
1.0      45a0c68   release 1.0, both revisions from one ``make signoff``
                   on a clean clone (run record Release 1.0 from a clean
                   clone)
1.1      6c898c8   release 1.1, new base layers of both revisions for
                   integration (drop budget at the top's feed, spare
                   cells, abstract open on M9) from one ``make signoff``
                   on a clean clone beside the locked limits (run record
                   Release 1.1 from a clean clone)
1.2      7ac71f1   release 1.2, metal-only fixes A1 and B1 of both
                   revisions' 1.1 layouts, signed off with A and B from one
                   ``make signoff`` on a clean clone beside the locked
                   limits (run record Release 1.2 from a clean clone)
1.3      6d77bb1   release 1.3, the trial top's mends (views on
                   sign-off's extraction, A1's and B1's RTL checks after
                   reset): all four revisions SIGNOFF PASS and both
                   trial tops open only on the ``tool:`` row, from one
                   ``make signoff`` and one ``make trial-top`` on a clean
                   clone (run record Release 1.3 run from a clean clone)
1.4      8ee64f3   release 1.4, revision B's surround floor mended (a
                   flagged bin takes the smaller of ``cs[coh]`` and the
                   floor): B laid out again in A's outline and pins, B1
                   its metal fix, both SIGNOFF PASS with their views and
                   B1's trial top rebuilt; A and A1 are release 1.3's (run
                   record Surround floor of revision B (release 1.4))
=======  ========  =====================================================

Rebuilds
========

Revision A rebuilds from its tag to identical layout files and its recorded
figures (section Revision A rebuilt from its tag). Release 1.0 rebuilds
from its commit to the same layout files for both revisions (run record
Release 1.1 from a clean clone), and so does release 1.1 (run record
Release 1.2 from a clean clone). Release 1.3 rebuilt release 1.2's layouts
of all four revisions byte for byte (run record Release 1.3 run from a
clean clone). A and B there are release 1.1's layouts, rebuilt from the
frozen sources, and A1 and B1 their metal fixes. Release 1.4 lays B out
again from its mended patch and makes B1 on that layout. In the same build
A's and A1's views came out byte for byte as committed, and A's stage
reports gave release 1.3's figures.

Releases 1.1 to 1.3 in brief
============================

These paragraphs stood in the README's status up to release 1.3; the run
records named hold the detail.

Erratum of release 1.1: in revisions A and B the completion stamp's cycle
field counts units of 64 cycles and saturates 3.73 ms after the tick, so at
48 kHz and 44.1 kHz a job that finishes late in a hop reads 0xFFFF. A1 and B1
count units of 256 cycles (range 14.9 ms) and read version 3 in the
capability word. The interface (section Erratum of release 1.1) gives the
details, and the run record Metal fix of the completion stamp (A1 and B1)
the change. Release 1.1 meets its own specification, so the erratum is not
an open item.

Release 1.2 changed only wires and vias of A and B. The change list
(``eco/change_list.py``) builds a divide-by-four prescaler from two spare
flops, gates the cycle counter's increment with it and sets the capability
word's extra version bit, with eight spare gates in all, and the metal-fix
stage (``eco/metal_fix.tcl``) routes only the changed nets on the routed
database. The RTL, testbench, model, specification and checks of A1 and B1
are patches in ``eco/``, applied to copies of A's and B's trees, and a job
control unit test over a 32 kHz hop and past the new saturation failed on
1.1's RTL before the fix. The physical integration data, now with the stamp
unit, the rates, the version field, the spare cells used and the masks that
changed, is in the integration notes, section Physical integration. CI
(``bash .ci/run``, which now also builds the A1 and B1 trees and runs their
model and unit tests) passed on a fresh clone of commit 7ac71f1 with an
empty ``HOME`` in 20 minutes (9 steps).

Release 1.2 (commit 7ac71f1) was signed off from one ``make signoff`` on a
clean clone, ``BLOCK PASS: 43 of 43 steps passed`` in 127 minutes with the
four runs SIGNOFF PASS (run record Release 1.2 from a clean clone). Its
layouts are the ones release 1.3 rebuilt byte for byte.

Release 1.3 (commit 6d77bb1) mends the two faults that the trial top found
(run record Trial top, section Faults found in the hand-off): the timing
views of all four revisions are written with the parasitics that sign-off
extracts, and the RTL's port and queue checks of A1 and B1 wait for a reset
of 8 cycles. No layout, netlist or mask changed. Its first release run, on
commit 87b97e1, lost revision B's sign-off run out of memory twice while
other sign-off runs went beside it, so ``make signoff`` and ``make
trial-top`` now start a step only while its measured peak fits (run record
Release 1.3 run from a clean clone, its first two sections). The release
run was one fresh clone of 6d77bb1 beside the locked limits, with an empty
build folder and the machine to itself, on which ``make signoff THREADS=12
SIGNOFF_JOBS=4`` ended ``BLOCK PASS: 43 of 43 steps passed`` in 254
minutes, every layout byte for byte as release 1.2's and each GDS equal by
``strmcmp``, and then ``make trial-top THREADS=6`` ended ``TRIAL PASS: 13
of 13 steps passed`` in 31 minutes. CI passed on a fresh clone of 6d77bb1
with an empty ``HOME`` in 21 minutes (10 steps, the lock compared).

Revision A rebuilt from its tag
===============================

A fresh clone of main was given its tags by ``make tags`` and checked out at
``rev-a``, with an empty build folder. ``make finish RUN=main THREADS=4``
rebuilt the layout in 4 minutes. Each file came out equal to the main run in
the working tree, from which revision A's figures were recorded:

==================  =======================================
File                Against the main run
==================  =======================================
``1_synth.v``       byte for byte
``5_place.def``     byte for byte
``8_finish.def``    byte for byte
``8_finish.v``      byte for byte
``8_finish.spef``   byte for byte
``8_finish.gds``    equal by ``strmcmp`` (only the time stamps of the
                    structures differ)
==================  =======================================

On that clone ``signoff run signoff/upmixer.toml --only
bench,size,placement,power,slack,record -j 4`` (11 minutes) gave exactly the
figures that ``runs/signoff.csv`` holds for ``upmixer-a``::

    figures: bench_pair_hop_cycles=5295 bench_butterfly_lanes=2 synth_cells=91230 die_area_um2=36680
             core_area_um2=35021 cell_area_um2=14551 power_mw=156.34 period_ns=0.888
             setup_slack_ns=0.02467 hold_slack_ns=0.006682

The five checks passed. ``record`` failed, because the commit of ``rev-a``
predates the file's row for ``upmixer-a``, which the sign-off run on that same
layout wrote one commit later::

    error run: runs/signoff.csv has no row for upmixer-a: run once with --record, and commit it

The other checks of a whole run were not repeated on this clone. The whole
run of the same commit's clean clone, made when revision A was signed off,
passed all of them (run record Sign-off of revision A (main)).
