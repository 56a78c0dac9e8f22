===============================
Sign-off of revision A (main)
===============================

``make signoff`` rebuilt the main run from the checkout and ran the whole
sign-off on it with four cores, in about 55 minutes. Every check passed::

    SIGNOFF PASS upmixer-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_pair_hop_cycles=5295 synth_cells=91230 core_area_um2=35021 cell_area_um2=14551
             power_mw=156.34 setup_slack_ns=0.02467 hold_slack_ns=0.006682 timed_endpoints=63580

The same run wrote ``runs/signoff.csv`` (``signoff run --record``), against
which later runs compare their main figures.

=================================  ============  ==========================  ==============================
Figure                             Measured      Limit or target             Run that gave it
=================================  ============  ==========================  ==============================
Setup slack, both modes            +24.7 ps      0 or better                 sign-off, ``slack``
Hold slack, both modes             +6.7 ps       0 or better                 sign-off, ``slack``
Clock skew at the registers        19.7 ps                                   sign-off, ``clocks``
Clock latency                      270.6 ps                                  sign-off, ``clocks``
Static IR drop                     2.69%         3%                          sign-off, ``ir``
Pair-hop cycles, two lanes         5,295         5,500                       sign-off, ``bench``
Synthesized cells                  91,230        141,000 (1.5 x 94,000)      sign-off, ``size``
Router violations                  0             0                           sign-off, ``routing``
Utilization, scan netlist          49.0%         49%                         ``make check``, placed layout
SLVT share, final layout           9.6%          28%                         ``make targets-check``
Line and branch coverage           98.3%, 96.3%  90%, 90%                    sign-off, ``coverage``
Mutants caught                     90%           85%                         sign-off, ``mutants``
=================================  ============  ==========================  ==============================

All sign-off figures are from the whole run above. The utilization comes from
``flow/check_floorplan.py`` on the placed layout of the same build, and
sign-off's own utilisation figure (61.5%) counts taps, repair buffers and
macros over the whole core. The SLVT share is that of the final layout
(``tests/checks/slvt_share.py``, output below). The placed layout had 6.2%
(run record Floorplan and scan check on bad input), and the clock tree and timing repair raised
it to 9.6%. The macros have typical
views only, so the slack of paths through them and their power are
estimates, and the IR drop was fed over all 21 supply pins on M9 with ideal
supplies, not from the package's bumps. DRC ran on 79 of the die's 391
windows, and the kit has no LVS deck, so LVS traced metal to the cells' pins
without extracting devices. The project's own shift simulation
(``make scan-check`` and ``scan-check-final``) shifted a pattern through all
16 chains of the placed and the final netlist of the main run, with no wrong
bit.

A second run started from a clean clone of commit b39baea: ``make finish
RUN=main`` rebuilt the layout in about ten minutes, and ``signoff run
signoff/upmixer.toml --record`` gave the same verdict and exactly the same
recorded figures, so ``runs/signoff.csv`` did not change::

    SIGNOFF PASS upmixer-a: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A in a clone without the locked folder beside it, and passes in
the working tree. On that clone the project's own checks passed too::

    SCAN PASS build/flow/main/8_finish.v
    XPROP PASS build/flow/main/5_place.v
    SLVT PASS build/flow/main/8_finish.def: 9595 of 99984 cells, 9.6% (limit 28%), RVT 63531, LVT 26858
    ASPECT PASS build/flow/main/8_finish.def: die 225.666 x 162.540 um, width over height 1.388 (1.33 to 1.47)
