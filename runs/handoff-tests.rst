=====================================================
Tests after release 1.2: tick at reset and stamp unit
=====================================================

Release 1.2 stays as it was signed off. A read of the RTL after the release
found the interface's rule for a tick at the end of reset stated too loosely,
a job control fault caught only by chance, and a stale note in the model's
level sweep. These were fixed in the tests and documents alone. No RTL, layout,
sign-off configuration or release figure changed, so no sign-off run was made.

Tick at the end of reset
========================

The interface said that a tick high across the end of reset is not counted.
At the pins that holds only for a tick that rose early enough. ``rst_n``
passes a two-flop synchronizer and two reset flops (``port_reset``, then the
branch resets), so with edge P the first edge that samples ``rst_n`` high,
the job control's flops see reset up to edge P + 3 and P + 4 is their first
normal edge. ``ref_tick`` passes its own two-flop synchronizer, which runs
through reset, and the edge detector's previous-value flop resets high. At
edge P + 4 that flop takes the synchronizer's output, which is the tick as
sampled at edge P + 2. A tick sampled high at P + 2 is therefore taken as
already high and never counted. A tick first sampled at P + 3 reaches the
synchronizer's output only at P + 4, the detector sees a rising edge, and
the hop count reads 1 from edge P + 5. The interface (section Reset) now
states the rule this way.

The job control unit test gained four cases, each a reset pulse with the
tick first sampled at a given edge and held for 100 cycles, followed by
3,000 cycles of traffic whose report stamps are checked against the model:

====  ==================  ===========  ====================================
Case  Tick first sampled  Expected     Reports checked (A, A1 and B1 alike)
====  ==================  ===========  ====================================
1     P - 3               not counted  111
2     P + 2               not counted  110
3     P + 3               counted      113
4     P + 6               counted      110
====  ==================  ===========  ====================================

``+tick_case_wrong=N`` inverts case N's expectation. ``faults.sh`` runs the
test once for each case so inverted and expects a failure that names the
case. Every inverted case failed in all three trees, with 110 to 113 report
mismatches each. In a first version the model was cleared after the release,
which also wiped the hop of an inverted case 1, so that run failed on a single
stamp by chance. The model is now cleared in reset, ahead of the earliest
tick. Two RTL faults were added as well, the detector's flop reset low and
the tick synchronizer reset with the block, and both are caught.

Counter enabled a cycle early
=============================

In A1 and B1 a 2-bit prescaler enables the cycle counter once in four
cycles. A prescaler that enabled it one count early (``cycle_prescale ==
2'd2``) changes a stamp only when the report falls on the last cycle of a
256-cycle unit, one report in 256. Before this change the test caught it
only through random report times. The release 1.2 patch's job control test
now has a window of 100,000 cycles in which reports are made only on the last
or first cycle of a unit, and the fault is in ``faults.sh``. With the fault
planted, 201 of the 219 report mismatches fell in that window, in both A1
and B1. The patch change touches the unit test, its README and
``faults.sh`` only.

Window rounding in the model
============================

The model's README still described a flooring window shift and an expected
failure. The model, the RTL and the specification round, and
``test_level_sweep_from_samples`` no longer carries an expected failure. Its
text now gives the sweep of the rounding model (worst pan error 1 at every
level, coherence 1, and 2 at -70 dB). On a copy of the model with the
window's ``round_shift`` replaced by a flooring shift,
``test_level_sweep_from_samples`` failed at -60 dB (pan error 2) and the new
``test_window_rounds`` failed on its first assertion. A third test,
``test_level_sweep_fails_with_a_flooring_window``, patches the flooring shift
in for its own run and expects the sweep to leave the tolerance below -50 dB.

Runs
====

=============================  ==========================================
Run                            Result
=============================  ==========================================
``make test``                  model tests and unit tests passed
``make fix-test``              model and unit tests of A1 and B1 passed
``faults.sh``, A               22 faults and 4 wrong expectations caught
``faults.sh``, A1 and B1       24 faults and 4 wrong expectations caught
=============================  ==========================================

The unit tests run in Verilator. The four-state simulator did not run them,
and ``faults.sh`` runs by hand, outside CI.
