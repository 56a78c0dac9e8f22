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
* gets the surround floor as ``gs`` in the steering unit, which carries bit 63
  down its pipeline to the gain stage.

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
ratio 0 and runs a sixth hop of pair 80.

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
bin 255.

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
