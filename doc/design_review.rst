=======================
Design review
=======================

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it, and again later by a second
reading of the plan. The plan for release 1.1 (supply feed, spare cells and
abstract) was reviewed the same way, and so was the plan for release 1.2
(the metal-only fix of the completion stamp's range), and so was the plan of
the trial top that puts the hand-off views of A1 and B1 to use. Each finding below
gives the failing case, its severity, what the design does about it and the
test or run that covers it. Findings R1 to R12 come from the first review,
S1 to S6 from the second, G1 to G9 from the review of release 1.1, H1 to
H7 from the review of release 1.2 and T1 to T5 from the review of the trial
top.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The single-port bin statistics memory was written by the statistics
       pass while the first steering pass read it, two accesses a cycle.
     - serious
     - The memory is written only in pass 1 and read only in pass 2. Pass 1
       steers from the statistics pipeline.
     - Schedule model access check; single-port access assertions in the
       units; bench ``workload`` figure ``pair_hop_cycles``.
   * - R2
     - Centre-out steering against a natural-order drain stalled the next
       transform and scrambled the audio order.
     - serious
     - Both passes visit bins in increasing order and write into a set that
       the running transform does not use. Audio leaves in natural order.
     - Bench comparison of every output beat in order against the model.
   * - R3
     - The cycle budget undercounted stage turnarounds and pass latency.
     - serious
     - The schedule model counts every stage gap from the real pipeline depth
       of each unit, for one and two lanes.
     - Schedule model; bench ``workload`` on RTL.
   * - R4
     - 16-bit linear statistics lose quiet programme and give 0/0 in
       coherence and panning.
     - serious
     - Statistics are floating point with their own exponents, smoothing runs
       on 64-bit fixed point, and steering works on logarithms with defined
       results for zero powers.
     - Model against a floating-point reference over 70 dB; bench
       ``levels`` (silence, full scale, -70 dB).
   * - R5
     - A decorrelation phase at bin 0 or 256 moves surround bass between
       channels in the packed transform.
     - minor
     - The phase is 0 at bins 0 and 256.
     - Bench ``tones`` (DC and Nyquist tones, two seed settings).
   * - R6
     - A configuration write between job messages, with the next job already
       commanded, deadlocked on the in-order link.
     - serious
     - Ordering follows ``fs_in`` alone. A write waits only for jobs whose
       header came before it.
     - Bench ``config`` (curve write between jobs, read during streaming).
   * - R7
     - A reset in traffic left open messages and jobs that were never
       reported, and the plan claimed asynchronous assertion.
     - serious
     - A reset cancels jobs and messages, the partners recover as the
       integration notes say, and the reset asserts a fixed 4 cycles after
       ``rst_n`` falls.
     - Bench ``reset`` (minimum length, mid-job, mid-beat, report held,
       access in the first cycle after).
   * - R8
     - A synchronous reset can't pass a closed clock gate, so gated registers
       keep random start values.
     - serious
     - The clock-gate wrapper ORs the internal reset into its enable, and the
       minimum reset length counts the latch.
     - Sign-off gate simulation from random starts; the four-state reset
       simulation.
   * - R9
     - Error reports could neither wait nor be dropped, reports came for jobs
       never commanded, and a cut-off window write left mixed coefficients.
     - serious
     - Reports are for commanded jobs only and may wait. Other errors are
       counted in a saturating register. A cut-off write leaves its target
       partly written and is counted.
     - Bench ``errors``.
   * - R10
     - Revision B's constants reset to zero, and a ratio of 0 flagged every
       bin.
     - minor
     - A ratio of 0 turns the detector off.
     - Revision B bench on revision A's workload with the constants
       unwritten.
   * - R11
     - The east half of the first floorplan left 2 um for the statistics and
       steering channel.
     - serious
     - Width budget of the plan, with the context and bin memories under the
       spectrum-store columns.
     - Floorplan script and the floorplan check; placement congestion in the
       run records.
   * - R12
     - An early macro clock of 60 ps at SS is about 35 ps at FF, which misses
       the macros' 50 ps hold with an SLVT launch.
     - minor
     - The macro clock offset is set at FF, at least 45 ps.
     - Hold at FF in every mode after routing; hold buffer count in the run
       records.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A shared exponent stores a channel 50 dB below the other as zero, so
       revision B would flag a transient in every hop.
     - serious
     - Each stored statistic has its own exponent.
     - Model test with a steady 50 dB difference; bench ``levels``.
   * - S2
     - The packed forward transform overflowed 32 bits on a clipped
       full-scale stereo square wave.
     - serious
     - Windowing scales by 2^-19, so a transform word stays below 2^29.5.
     - Model bound assertion on that pattern; bench ``levels``.
   * - S3
     - A job run again after a reset between its last result beat and its
       report used the context that it had already updated.
     - serious
     - The DMA stores a result's context only after the report is accepted,
       and sends the previous context for a job run again.
     - Integration notes; bench ``reset`` with a report held.
   * - S4
     - The outcome of a cut-off job was undefined, and either reading hung
       the scheduler or mixed old tail into the result.
     - serious
     - Every commanded job gets one report. A cut-off job runs, sends a full
       result and reports status bit 0, and the DMA drops the result.
     - Bench ``errors``.
   * - S5
     - Shifting carry-save feedback words separately loses the wrap and
       gives grossly wrong values.
     - serious
     - Not applicable: the cross-bin loop holds its value in plain two's
       complement and resolves it every cycle.
     - Model and RTL compared bit-exactly on every bench case.
   * - S6
     - The plan's bank map gave read conflicts in the first stages of I2
       and I3 when they were filled in place.
     - serious
     - Passes write into the other register-file set, and the bank map is
       checked for every access of the schedule.
     - Schedule model access check; bank assertion in the engine.

Release 1.1 review
==================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Spare flops with their clocks tied low leave about 60 register clock
       pins that no clock reaches, and tied data pins with no clocked
       arrival, so the timing setup lists unclocked registers and
       unconstrained endpoints. A false path clears neither.
     - serious
     - One spare flop a cluster, a sink of the register tree, holding its
       own value (``D`` and ``SI`` from ``QN`` through an inverter, ``SE``
       from ``scan_en``). Logic inputs are tied low.
     - ``check_setup`` in the placement stage; CI's flow to placement;
       sign-off ``constrained``, ``structure``, ``equiv`` and ``rtl`` on
       the final netlists.
   * - G2
     - The east bank column, with no M9 or M7 strap over it and about 50 mA
       drawn, loses about 9 to 11 mV in M8 and M7 alone against a budget of
       10.5 mV.
     - serious
     - The drop of the 1.0 layout was split by layer first. M8 at 2.7 um
       pitch, two M7 pairs and M5 at 1.08 um over each register file, and
       M5 pairs at the row ends beside the macro columns.
     - Run record Supply grid for the top's feed (split before and after,
       congestion of the lane and statistics channels); sign-off ``ir`` and
       the 1.5% goal on both revisions.
   * - G3
     - Sign-off fed every M9 strap along its whole length, but a top can feed
       it only by V9 vias at its Pad straps, and the drop along M9 between
       them sat in neither level's share.
     - serious
     - Sign-off feeds each revision at the V9 points of Pad straps 21.6 um
       apart, at the phase that gave the worst drop. The integration notes
       state that pitch as a requirement on the top.
     - Sign-off ``ir`` with ``[power] sources``; integration notes, section
       Supply.
   * - G4
     - One set of base layers for both revisions can't hold, since revision
       B has 49 more registers and 161 um2 more cell area than A, more than
       a spare pool.
     - serious
     - Each revision has its own base layers and spare cells. B stays in
       A's outline with equal signal and supply pins.
     - ``make pins-check`` (signal and supply pins) and sign-off ``frozen``
       on revision B.
   * - G5
     - A 30 um grid of about 30 clusters puts columns on macros and leaves
       the frame read channel about 47 um from any spare.
     - minor
     - 41 clusters placed channel by channel, every register within 20 um
       of one, none on a macro.
     - CI floorplan check (``make check``), seen failing with one cluster
       removed.
   * - G6
     - The kit has no 2:1 multiplexer cell.
     - minor
     - AO22 with an inverter in each cluster.
     - Spare cell table in the integration notes.
   * - G7
     - A one-sided abstract check (every M9 shape inside a pin or an
       obstruction) passes release 1.0's abstract, which blocks all of M9,
       and a shape inside the other net's pin.
     - minor
     - The check also requires no M9 obstruction outside the straps and each
       shape's net to match its pin.
     - ``make abstract-check``; ``make abstract-selftest`` fails it on
       release 1.0's abstract and on a pin of the wrong net.
   * - G8
     - Top wires on M8 over the block would couple to its M7 signal and clock
       wires, which its extraction does not include, with revision B's hold
       at +5.0 ps at FF in release 1.0.
     - minor
     - M8 stays blocked in the abstract; only M9 opens between the straps.
     - ``make abstract-check`` (M1 to M8 blocked over the die).
   * - G9
     - The wide-metal spacing beside the straps leaves fewer top wires in
       each M9 gap than the gap's track count.
     - minor
     - The integration notes give the usable tracks from the technology
       LEF's spacing table: 189 minimum-width wires a gap on the block's
       track grid, 15 at 0.5 um width.
     - Integration notes, section Layers.

Release 1.2 review
==================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A spare flop moved into a scan chain makes that chain one flop
       longer, with one more inversion, than the chain file of the 1.1
       placement says, so the scan check fails. A chain file that names the
       spare fails the check's rule against spare flops in chains, and the
       floorplan check fails a spare flop whose D has left its hold
       inverter. Leaving the two flops out of the chains breaks full scan.
     - serious
     - The metal-fix stage writes its own chain file. The release 1.2 patch
       lets the scan and floorplan checks accept the spare cells that the
       change list names, and only those. The two flops join two different
       chains of the shortest length.
     - Scan shift through every chain of A1 and B1, and the floorplan check
       on their final layouts; ``make fix-selftest`` fails both checks on an
       unused spare flop placed in a chain of each final layout.
   * - H2
     - A and A1 return the same capability word, so software reads a stamp
       of 31,250 units on A and 7,812 on A1 for a job finishing 1.78 ms
       after the tick and cannot tell which unit applies.
     - moderate
     - The metal fix also raises the capability word's version field to 3,
       the cheapest value above 1 (one more bit), and the interface gives
       the stamp unit for each version.
     - The configuration unit test and the testbench's capability read in
       the A1 and B1 trees.
   * - H3
     - A test of one 32 kHz hop (9.0 M cycles) never reaches the new
       saturation at 16,777,212 cycles, so the unit fault that removes the
       saturation guard survives and the range margin is never exercised.
     - moderate
     - The job control unit test runs past 16.8 M cycles after a tick and
       expects 0xFFFF, and the fault is planted on the patched guard.
     - Job control unit test and the unit fault list in the A1 and B1
       trees.
   * - H4
     - Revision B's testbench already has twelve runs, its limit, and a
       32 kHz hop would take about 30 s of its 40 s budget. A failing test
       kept in the 1.1 tree would change that tree outside the patch and
       leave an open item that a revision meeting its own specification
       could never clear.
     - minor
     - The stamp test is a unit test in the release 1.2 patch. It was run
       once against 1.1's RTL, where it fails, and the run record keeps the
       failure. The README and the interface list the fault as an erratum
       of the 1.1 revisions.
     - Run record of the change.
   * - H5
     - Taking the smaller of ``cs`` and the floor for a flagged bin silences
       both surrounds for the whole first hop of every pair (all 256 bins
       are flagged with ``cs = 0`` from a zero context), and in the
       transient case (floor 300, every flagged ``cs`` at or below 144) it
       changes no bin.
     - serious
     - Release 1.4 takes the smaller of ``cs[coh]`` and the floor in B and
       B1: the requirement has a flagged bin's gains drop to the floor, and
       a drop never raises a gain, so the silent first hop under ``cs = 0``
       is the intended result.
     - The transient case's first hops of pairs 20 (every ``cs`` 0, floor
       376, surrounds silent) and 21 (every ``cs`` 1023, floor 100); the
       statistics and steering unit test; the model tests. All three failed
       on the replacing RTL or model.
   * - H6
     - Had the floor change stayed, the transient case would hold no
       flagged bin with ``cs`` above the floor, so the comparator's true
       branch would never run and the mutant without the floor would pass.
     - moderate
     - Pair 21's first hop takes the floor in all 256 bins. The unit test's
       vector script fails unless each of the four classes (flagged or not,
       floor above or below ``cs[coh]``) holds 16 bins whose surround
       differs between the floor and ``cs[coh]``.
     - The transient case and the statistics and steering unit test.
   * - H7
     - One patch cannot apply to both trees where a hunk differs between
       revision A's and revision B's file, and the tree script stops at the
       first hunk that fails.
     - minor
     - Each tree takes the release 1.2 patches after its own, with a
       separate patch for each tree where a hunk differs.
     - Building both metal-fix trees in ``make signoff``.

Trial top review
================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - T1
     - A top without registers counts its port budgets from the ``clk``
       port, while the block's timing view carries its clock insertion
       (273.1 ps at SS and 162.0 ps at FF in A1's view). Every input with
       a minimum delay of 0 then fails hold at FF by about 150 ps, and a
       flat run, which counts from a register inside the block, cannot
       agree with the view-based one. A bound on ``rst_n`` and
       ``ref_tick`` with ``-ignore_clock_latency`` reads 145 to 240 ps too
       kind through the view.
     - serious
     - Both runs count the budgets from a virtual clock whose latency is
       the clock's arrival at the block's reference register at the
       session's corner. The asynchronous bound takes off the latency of
       the synchronizer's first stage that the view's setup arc carries.
     - Run record Trial top, section Timing: the port comparison of the
       flat and view-based runs at every port, corner and mode of A1 and
       B1, and its failure on a spoiled view.
   * - T2
     - Ports wired straight to the block's pins have no buffer, so
       sign-off's electrical check fails about 350 of them, and "a buffer
       at each end at most" lets a feedthrough bit have none.
     - serious
     - One ``BUFx2_ASAP7_75t_R`` beside each block pin for every top port,
       one at each end of every feedthrough bit, and a clock buffer on
       ``clk``. The locked budgets take 30 ps off for buffer and wire.
     - ``electrical`` in both trial runs, and the record's table of buffer
       and wire delay at SS with every port over 30 ps.
   * - T3
     - The top's drop check solves only the top's grid with the block's
       current at its straps, so a lock at 3% would pass a top at 2.9%
       beside a block at 1.35%. The block's worst feed phases put the
       ``VDD`` and ``VSS`` crossings 0.144 um apart, under Pad's spacing.
     - serious
     - The lock holds the top's grid to 1.5% per rail, beside the block's
       own 1.5%. The trial places its Pad straps at legal phases, and the
       block's worst-phase figure stays an upper bound.
     - ``ir`` in both trial runs and the own drop check that stands in for
       it (run record Trial top, section Supply), with block, top and sum
       per rail.
   * - T4
     - With the outline placed around the block at an arbitrary margin,
       the top's M5 tracks miss the block's 24 nm pins by a fraction of a
       pitch, and a pin that cannot be reached for that reason cannot be
       told from a fault of the abstract, whose M4 and M5 obstruction
       also covers the pin shapes.
     - serious
     - The block's origin lies on 8.64 um, a common multiple of the row
       height and every track pitch, and the integration notes give the
       rule. An unreached pin is classed as off the track grid or covered
       by the abstract. Two feedthrough bits run on the first legal tracks
       1.0 um from a ``VDD`` and a ``VSS`` strap.
     - ``routing`` in both trial runs, the pin-access and track checks and
       their self-tests (run record Trial top, section Pins and tracks).
   * - T5
     - With no port budgets in the lock the ``sdc`` check has no bar, and
       the project's own figures would become it. The block's own entries
       leave no room for the stand-in buffer, and 50% each way in shift
       leaves the feedthrough below zero at 200 MHz.
     - serious
     - The lock holds ``fs_*`` 550 ps, ``job_*`` 370 ps, the other ports
       46.7% (func) and 49.4% (shift), the feedthrough 300 ps at each end
       (func) and 45% (shift), driver ``BUFx2_ASAP7_75t_R`` and 4 fF.
     - ``sdc`` and ``slack`` in both trial runs.
