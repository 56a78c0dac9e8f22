==========
Revision B
==========

Revision B adds transient-aware smoothing to the statistics and steering
units, as the Upmixer block specification describes in its section Revision
B. Revision A's RTL, testbench, model and cases stay frozen. Revision B is
built as a copy of that tree with three patches applied, and its cases are
regenerated there by the patched model.

The change
==========

The statistics unit compares each bin's instantaneous left and right power
against the power decoded from the incoming context word, shifted left by the
transient ratio ``k``. The threshold can reach 78 bits, so we form it and
compare at 79 bits. Its shift is taken from the context delay line one stage
early, and the flag is registered beside the hop smoothing's first stage. A
flagged bin then:

* smooths all four statistics with the fast-attack shift, selected by the flag
  at the hop smoothing's shifter;
* loads its own unshifted term into the cross-bin loop register, so
  ``Q[k] = S[k]``. The select is a register output, so the loop gains one
  multiplexer level after its adder and still closes in one cycle;
* stores the flag in bit 63 of its bin statistics word. The flag register
  loads only with a stored word, so bin 256 keeps bin 255's flag;
* drops its surround gain to the surround floor in the steering unit, which
  carries bit 63 down its pipeline to the gain stage: ``gs`` is the smaller of
  ``cs[coh]`` and the floor, so the floor never raises a gain.

With ``k = 0`` nothing is flagged and revision B gives revision A's results
bit for bit. The top level gains ``REVISION = 4'hB``, so the capability word
reads 0xB, and wires the three registers of the configuration unit to the two
units. Every revision A register keeps its name. The transient ratio register
now holds bits 3:0 only, because the Upmixer interface (section Configuration
registers) names no other bits for it.

Files
=====

======================  ==================================================================
File                    Contents
======================  ==================================================================
``revb_rtl.patch``      ``umx_stats``, ``umx_stats_recursion``, ``umx_steer``,
                        ``umx_config`` and ``upmixer``
``revb_model.patch``    the model's detector, attack, restart, flag, floor and register
                        read-back, the ``transient`` case and its check, model tests,
                        notes on the case
``revb_tb.patch``       the testbench (revision from ``case.txt``, ``+test=transient``),
                        ``design.json``, the statistics unit vectors and the
                        configuration unit test
``apply.sh``            builds the revision B tree and checks its cases
``compare_cases.py``    revision A's cases against their regenerated copies
``revb.mk``             make targets ``revb``, ``revb-test`` and ``revb-bench``
======================  ==================================================================

The sign-off configuration of revision B is ``signoff/revision_b.toml``.

Building the tree
=================

``sh eco/apply.sh`` (or ``make revb`` with ``revb.mk`` included) copies the
sources of the frozen tree (``rtl``, ``tb``, ``model``, ``tests``, ``doc``,
``signoff``, ``constraints``, ``flow``, ``tools``, ``runs``, ``views``, the
``Makefile`` and ``design.json``) into ``build/revb/src``, applies the patches with
``patch -p1``, and regenerates every case with the patched generator. The
tree's own ``build`` folder is left in place, so a layout built there
survives a new copy. A patch that does not apply stops the script.

Sign-off of revision B runs from the tree's root, two levels below the
repository's build folder, and its lock check compares the locked limits that
lie beside the project's root. So that it finds there what revision A's run
finds beside the repository, the script links every folder next to the
repository into ``build/revb`` (the parent of the tree), and leaves any
existing entry of that folder that is not a link alone. ``signoff lock`` from
``build/revb/src`` then passed in the working checkout.

The script then runs ``compare_cases.py`` on revision A's cases and their
regenerated copies. Every line must agree except the ``revision B`` line that
now heads each ``case.txt`` and the revision field of the capability words in
the ``config`` case. This is the bit-exact check of revision A's workload with
the constants unwritten. It was seen to fail on a copy with one output beat
changed and on a ``case.txt`` without its revision line.

The testbench takes the expected revision from that first line of
``case.txt``, not from the block, and a ``case.txt`` without it fails the run.
A copy of the ``tones`` case that named revision A failed on the capability
word, and one with the line removed failed for want of it.

Transient case
==============

Two pairs play steady tones on even bins over a quiet comb, so every frame of
a stream is the same. From the middle of hop 3's frame a loud tone joins the
left channel of pair 80 at bin 100 and the right channel of pair 81 at bin
151. The case writes ratio 4, fast-attack shift 1 and surround floor 300 with
stray high bits, reads them back, runs five hops of each pair, then writes
ratio 0 and runs a sixth hop of pair 80. Two first hops of a tone in both
channels end the case, at ratio 2^10 and fast-attack shift 15, where all 256
bins are flagged: pair 20 under a curve with every ``cs`` entry 0 and floor
376, whose surrounds must be silent, and pair 21 under every ``cs`` entry 1023
and floor 100, where every bin takes the floor. The generator requires both.

The generator checks each hop's flags against a floating-point transform of
the same windowed frame, for every bin farther than a quarter of the threshold
from it. It also requires no flag in the steady hops 1 and 2 and after the
ratio is cleared, the burst bin flagged at the onset through the burst's
channel alone, and bin 256 carrying bin 255's flag. The onset hop flags bins
17, 43, 59, 93, 95, 97 to 103 and 107 of pair 80, and 43, 105, 137, 139, 145,
147, 149 to 153, 155, 167, 175, 217 and 233 of pair 81. Five and four bins of
those two hops lie too close to the threshold and are left to the bit-exact
comparison alone.

The statistics unit test gains two jobs with the detector on: tones jumping
out of a quiet context (ratio 3), and noise against random context words of
every exponent at ratio 15, where the threshold needs more than 64 bits. In
pass 1 bin 256 is given a context word that would flag it the other way from
bin 255. The vector script counts the bins of those two jobs whose surround
would differ between the floor and ``cs[coh]``, in four classes: flagged or
not, floor below or above ``cs[coh]``. It fails unless each class holds at
least 16 bins, so a floor that raises a flagged gain, a flagged bin that
keeps ``cs[coh]`` above the floor, and an unflagged bin that takes the floor
each change compared values. The last run gave 172, 121, 112 and 90 bins.

Results
=======

All runs below were made on the tree built by ``apply.sh`` from the patches
as committed, with Verilator 5.046.

==================================================  ===============================================
Run                                                 Result
==================================================  ===============================================
``compare_cases.py`` in ``apply.sh``                386,591 lines agree, 2 capability words read B
``python3 -m pytest tests/test_model.py``           20 passed (three of them new)
``tests/unit/stats/run.sh``                         pass, 4,112 bins and 1,024 context beats, and
                                                    every comparison fails on its bad input
``tests/unit/io/run.sh``                            all seven pass, ``config_b`` included
``signoff run signoff/upmixer.toml -D revision=b``  design 14 of 14, bench 15 of 15
``--only design,bench`` (``make revb-bench``)
==================================================  ===============================================

The bench first ran eleven runs, revision A's ten and ``+test=transient``, and
every one printed ``BENCH PASS``. Since revision A gained ``+test=pairs`` it has
twelve, which is the bench's limit, and all twelve pass (15 of 15 items). The workload gives ``pair_hop_cycles`` 5,295
(limit 5,500) and ``butterfly_lanes`` 2, as in revision A.

Seven hand-made changes to the patched RTL were each built and run on the
transient run or the workload: no restart, no fast attack, no surround floor,
the right channel's comparison cut, a restart whose term is still shifted,
the detector always on, and bin 256 taking its own flag. The first six failed
the bench. The last passed it, because no hop of the transient case flags bin
255 differently from what bin 256's own word would give. It failed the
statistics unit test once bin 256's context word was chosen as described
above.

Sign-off configuration
======================

Revision B is signed off from the root of its tree, with
``signoff run signoff/upmixer.toml -D revision=b``. The configuration is
shared with revision A and includes one file per revision, which holds the
layout files and, for revision B, the ``[frozen]`` table. Its start is revision
A's final DEF, two levels above the tree's root, and it keeps the ports, pin
shapes, pin order and outline. The locked limits are included unchanged.

Not run
=======

The runs above were made before revision B was laid out. It has since been
synthesized, routed in revision A's outline and signed off by a whole run,
mutants, coverage and gate simulation included (run record Revision B in
revision A's outline). The restart multiplexer leaves the imaginary cross-bin
loop 117.6 ps of slack, and the detector's path into it 361 ps (run record
Cross-bin loop after routing). What was not run:

* The lock check for revision B. It looks for the locked files beside the
  project's root, which the tree in ``build/revb`` does not have. The limits
  file there is the same copy that revision A's run compares.
* The runs in the simulator. Only Verilator ran.

Weaknesses
==========

* The top-level bench does not tell bin 256's flag from bin 255's. Only the
  statistics unit test does.
* The 79-bit threshold is reached only in the unit test, because a context
  word written by the block never decodes that large.
* Per hop up to eight bins near the threshold are not checked against the
  floating-point flags.
* Only two lanes run, as in revision A.

Release 1.2: completion stamp
=============================

Revisions A1 and B1 are metal-only changes of the routed layouts of A (release
1.1's) and B (release 1.4's). Their sources are copies of A's and B's trees
with the stamp patches applied. A 2-bit prescaler, ``cycle_prescale``, clears
with the cycle counter on reset and on the tick edge and lets the counter
advance once in four cycles. The stamp unit becomes 256 cycles, so the field
saturates 16,776,960 cycles (14.9 ms) after the tick instead of 4,194,240
(3.73 ms), and a whole hop at 32 kHz fits. The capability word reads version
3. The specification (section Completion stamp) gives the field's exact value
and the supported rates.

Files
-----

=========================  ===============================================================
File                       Contents
=========================  ===============================================================
``fix_rtl.patch``          ``umx_jobctl`` (prescaler and gated increment) and
                           ``umx_config`` (version 3)
``fix_model.patch``        ``completion_stamp`` in the model and its model test
``fix_model_a1.patch``     ``VERSION`` and ``STAMP_UNIT``, the model notes and the
``fix_model_b1.patch``     capability words in the model tests, whose lines differ
                           between A and B
``fix_tb.patch``           the testbench's stamp check in units of 256, the job control
                           and configuration unit tests, the unit faults and their notes
``fix_tb_a1.patch``        the testbench's capability check (version 3) and the
``fix_tb_b1.patch``        testbench notes, which differ between A and B
``fix_doc.patch``          the specification (section Completion stamp) and the
                           interface (stamp pin, capability register, version field,
                           stamp after a reset)
``fix_checks.patch``       the scan and floorplan checks, which take the change list and
                           accept only the spare cells it uses, where it puts them
``fix.sh``                 builds tree A1 or B1
``fix_tree.mk``            make targets ``reva1``, ``revb1``, ``fix-test`` and
                           ``fix-bench``
``change_list.py``         the change list of a base revision's routed netlist
``check_change.py``        the change list applied in memory and compared with the RTL
``metal_fix.tcl``          the metal-only stage on the base revision's routed database
``fix.mk``                 make targets ``metal-fix``, ``masks-check`` and
                           ``fix-selftest``
``spoil_fix.py``           spoiled copies of a final layout for ``fix-selftest``
``compare_masks.py``       a base GDS against its metal fix, layer by layer
=========================  ===============================================================

The change list, the stage and their results are described in the run record
Metal fix of the completion stamp, and the cells used in the integration
notes (section Metal fix of release 1.2).

The ``umx_config`` hunk has the same lines in both trees, so one patch serves
both.

Building the trees
------------------

``sh eco/fix.sh a1`` copies the repository's sources (the list of
``apply.sh`` and ``eco``) into ``build/reva1/src``. ``sh eco/fix.sh b1``
copies revision B's tree (``build/revb/src``, built by ``apply.sh``) and the
repository's ``eco`` into ``build/revb1/src``. It applies every
``fix_NAME.patch`` in ``eco``, each followed by the tree's own
``fix_NAME_a1.patch`` or ``fix_NAME_b1.patch`` where there is one. Patches go
in without fuzz, so that a hunk never lands on lines it was not written for,
and a patch that does not apply stops the script. A revision B tree built before
the interface gained its paragraph on the stamp after a reset fails
``fix_doc.patch`` this way. ``make revb1`` depends on revision B's tree, so
it rebuilds that tree first. A third argument names another base tree.

The patched model then regenerates the cases. They must equal the base
tree's except for the version field of each capability word read (2 words in
A1, 3 in B1). A base tree with one beat of the ``tones`` case changed failed
this comparison. The tree's own ``build`` folder is kept, and the repository's
neighbours are linked beside the tree as for revision B.

Stamp test
----------

The job control unit test runs one hop of 32 kHz length (9,000,000 cycles from
tick to tick) and then 16.8 M cycles after the next tick. Reports are made in
windows of 2,000 or 3,000 cycles: early in the hop, past 4,194,240 cycles, at
the end of the hop, after the next tick, just before saturation, across it
(some reports at 0xFFFF and some below), well past it (all at 0xFFFF) and after
the tick that follows. Every stamp must equal the model's
``min(floor(n / 256), 0xFFFF)`` exactly, with the tick taken three edges after
the pin as before. A window with fewer than 20 reports fails. The fault that
removes the saturation guard now edits the gated guard, and a new fault leaves
the prescaler uncleared by the tick.

On a scratch copy of release 1.1's RTL the patched tests failed:

=========================================  ==============================================
Window or test                             Failing lines
=========================================  ==============================================
traffic with ticks                         ``ERROR report 0f 00 00010001, expected
                                           03c00010000 at cycle 142``
past 4,194,240 cycles                      ``ERROR report 0f 10 0002ffff, expected
                                           03e0002419c at cycle 4374242``
just before saturation                     ``ERROR report 0e 10 0003ffff, expected
                                           03a0003ffe3 at cycle 25844247``
``jobctl``                                 ``FAIL jobctl: 3033 errors``
``config``                                 ``ERROR answer beat 0 ...12a, expected
                                           ...32a at cycle 24``
testbench (``--only bench``, new cases)    0 of 11 items, ``capability word ...12a:
                                           expected version 3`` and ``report 0 stamp
                                           00040012: cycle part 18, expected 4 to 4``
=========================================  ==============================================

In the long hop every report failed (131 of 131 past 4,194,240 cycles, 132 of
132 at the end of the hop), and so did every one that the new unit had not
yet saturated. Release 1.1 reads 0xFFFF there as well.

Results
-------

All runs were made on the trees built by ``fix.sh`` from the patches as
they stand, with Verilator 5.046, at most four threads.

=========================================  =================================  ==========  ==========
Run                                        Result                             A1          B1
=========================================  =================================  ==========  ==========
``python3 -m pytest tests/test_model.py``  all pass (18 in A1, 21 in B1)      27 s        33 s
``tests/unit/io/run.sh``                   all seven pass, ``jobctl`` with    106 s       95 s
                                           3,304 reports, 187 saturated
``tests/unit/io/faults.sh``                21 faults, every one caught        404 s       403 s
``signoff run ... --only design,bench``    design 14 of 14, bench 14 of 14    34 s        35 s
                                           (A1) and 15 of 15 (B1)
=========================================  =================================  ==========  ==========

The bench ran from each tree's root, with ``-D revision=b`` for B1, and gives
``pair_hop_cycles`` 5,295 in both, as before.

Not run and weaknesses
----------------------

* Only Verilator ran. The four-state simulator did not run these tests.
* The job control test takes 30 to 45 s, most of it in the 26 M cycles of
  the long hop and the wait for saturation.
* The testbench's stamp check allows a window of a few cycles around each
  report, and its ticks come every few thousand cycles, so its stamps stay
  small. Only the unit test reaches long hops and saturation.
* A prescaler that enables the counter one cycle early (at 2 instead of 3)
  changes about one stamp in 256. The job control test caught it with 18
  errors, 14 of them in the traffic with ticks, so the catch rests on the
  random report times, and the fault is not in ``faults.sh``.
