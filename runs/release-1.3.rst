=========================================
Release 1.3 run from a clean clone
=========================================

Release 1.3 is to mend two faults of the hand-off that the trial top found (run
record Trial top). The timing views of all four revisions are now written
with the parasitics that sign-off extracts, where release 1.2 wrote them
with the layout tool's own extraction of the database, and the RTL's own
port and queue checks of A1 and B1 wait for a reset of 8 cycles before they
judge anything. The layouts, netlists and masks of every revision are those
of release 1.2. The testbench also gained two stimuli that catch two mutants
of the trial top's draw (run record Trial top, section Testbench).

The release run was one ``make signoff`` on a fresh clone of commit
87b97e1, placed beside the locked limits, with an empty build folder on
15 cores, beside other work on the same machine:

.. code-block:: sh

    make signoff THREADS=10 SIGNOFF_JOBS=4

It did not complete, so release 1.3 is not cut and the release table stays
at 1.2. Twenty minutes in, the machine ran out of memory with two more
sign-off runs of A1 and B1 going in the working build, and the kernel
killed revision B's sign-off run 7.8 minutes after it started (``exit -9``,
after design, grid and structure had passed). The steps that the run did
make:

======================  ======================================================  =========
Step                    Result                                                  Minutes
======================  ======================================================  =========
layouts of A and B      built, byte for byte as release 1.2 (section Layouts)   6.0, 5.8
metal fixes A1 and B1   built, byte for byte as release 1.2                     2.6, 2.6
views                   all four rebuilt with sign-off's extraction
sign-off A              ``SIGNOFF PASS upmixer-a: 30 passed``                   66.9
sign-off B              killed out of memory                                    7.8
sign-off A1             ``SIGNOFF PASS upmixer-a1: 31 passed``
sign-off B1             ``SIGNOFF PASS upmixer-b1: 31 passed``                  67.8
own checks              liberty, floorplan, abstract, pins and masks checks
                        of every revision passed
======================  ======================================================  =========

The run ended ``BLOCK FAIL: 42 of 43 steps passed; failed: signoff-b`` after
152.6 minutes. A second ``make signoff`` on the same clone ran revision A's
sign-off again (``SIGNOFF PASS upmixer-a: 30 passed``, 50.6 minutes) and B's
beside it, and the kernel killed B's run out of memory once more, 9.0 minutes
in, while A1's trial top was being signed off in the working build. That
second run was then stopped. Revision B's sign-off on the new views needs
the machine to itself, or at most one other sign-off run beside it.

Revision B's layout is release 1.2's, but its views changed with the new
extraction, so its own sign-off run is what release 1.3 still needs. B1's
run in the working build on the same layout, RTL and views also gave
``SIGNOFF PASS upmixer-b1: 31 passed``.

Layouts
=======

Every layout file of the run equals release 1.2's (the release 1.2 clean
clone's build folder, kept): ``8_finish.def`` and ``8_finish.spef`` of A and
B, ``9_fix.def`` and ``9_fix.v`` of A1 and B1 byte for byte, and each GDS by
``strmcmp``, since only the time stamps of the structures differ. The
sign-off extraction of A1 that the views now take is byte for byte the SPEF
of A1's sign-off run.

Views
=====

The committed views of all four revisions were rebuilt (commit ad96cc1) and
sign-off's ``rebuilt`` check compared them with the ones this run built. The
reference register of A1's and A's budgets moved from
``u_ingest.point_write_high`` to ``u_link_in.head``, since the mean clock
arrival is now taken on sign-off's parasitics. The views' own port check
(``make views-check``) now times the flat side on the same extraction:

========  =======  =======  =======
Revision  SS (ps)  TT (ps)  FF (ps)
========  =======  =======  =======
A, A1     -0.60    -0.49    -0.42
B, B1     -0.62    -0.50    -0.39
========  =======  =======  =======

Each figure is the worst difference at any port, view less flat, over 698
checks.

RTL checks
==========

In A1 and B1 (``eco/fix_asserts.patch``) every check block starts once reset
has been held for 8 cycles, the least that the pins allow, through a counter
and a flag inside the simulation-only code. The synthesized netlists of A1
and B1 are unchanged, and A and B, whose sources are frozen, keep the checks
as they were.
