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
1.1      6c898c8   release 1.1, new base layers of both revisions from one
                   ``make signoff`` on a clean clone beside the locked
                   limits (run record Release 1.1 from a clean clone)
1.2      7ac71f1   release 1.2, metal-only fixes A1 and B1 of both
                   revisions' 1.1 layouts, signed off with A and B from one
                   ``make signoff`` on a clean clone beside the locked
                   limits (run record Release 1.2 from a clean clone)
1.3      6d77bb1   release 1.3, the trial top's mends, all four
                   revisions and both trial tops from one ``make
                   signoff`` and one ``make trial-top`` on a clean clone
                   (run record Release 1.3 run from a clean clone)
=======  ========  =====================================================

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
passed all of them (run record Sign-off of revision A).
