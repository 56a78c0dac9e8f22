=======================
Integration notes
=======================

The upmixer sits between the frame-store DMA (on ``fs_in`` and ``fs_out``), the
audio scheduler (on ``job_cmd`` and ``job_done``) and the station reference (on
``ref_tick``). This note says what each partner must do. The interface
specification gives the messages and registers.

Job contract
============

For every pair and hop the scheduler sends one command on ``job_cmd``, then
the DMA sends the pair's job message on ``fs_in``. The message carries the
frame, the context words and the tail that the block returned for the pair's
previous hop (zeros for a pair's first hop). The block returns the result
message on ``fs_out`` and then reports the job on ``job_done``.

* The scheduler commands a pair's next hop only after the previous hop's
  report. A command for a pair that is still outstanding is accepted and
  flagged with status bit 1 in the one report that follows.
* The DMA stores the context words and tail of a result only after the job's
  report has been accepted with status 0. Until then it keeps the pair's
  previous context, so that a job run again after a reset or a failed hop
  starts from the same state as the first time.
* A report with status bit 0 marks a job whose message was cut short or too
  long. Its result is complete on the link but its contents are not valid, and
  the DMA must drop them.
* Reports may wait under back-pressure. The block keeps two, and while two
  wait it sends the next result only up to its last audio beat. Its tail
  beats follow once a report has been taken, so the scheduler must take a
  report without waiting for a later result to complete.

Configuration
=============

Configuration messages travel on ``fs_in`` between job messages and take
effect for every job whose message follows them. The window memory has no
reset value and must be written after power-up. A reset sets the other
registers to their reset values, so the host writes the steering curves, seeds
and shifts again after any reset.

Reset recovery
==============

A reset of the block cancels every commanded job, every open message and every
report not yet taken. After ``rst_n`` rises:

* the DMA drops any ``fs_in`` message it had started and any ``fs_out``
  message it had partly received, and starts again at a message boundary;
* the scheduler commands again every job that had no report, and the DMA sends
  those jobs with the context that it kept (see Job contract);
* the host writes the configuration registers again.

The block enters reset 4 cycles after ``rst_n`` falls, so a beat or a report
that moves in those cycles is also lost. The minimum low time of ``rst_n`` is 8
cycles of ``clk``.

Station reference
=================

``ref_tick`` is a level that is high for at least 37 ns once a hop, from the
27 MHz domain. The block synchronizes it with two flops and counts its rising
edges. No other signal crosses between the two clocks.

Test
====

``scan_en`` selects shift for the 16 chains between ``scan_in`` and
``scan_out``. It must be low in functional operation. The clock gates open
while ``scan_en`` is high.

Physical integration
====================

The block is a hard macro of 225.666 x 162.540 um with its origin at the
lower left corner. Revisions A and B have the same outline, the same 352
signal pins and the same supply straps (the pin sections of their final DEFs
are identical), so one top floorplan takes either. The abstract, the timing
models of each corner and the constraints of each mode are in
``views/revision_a`` and ``views/revision_b``.

Each figure below names the run that gave it:

* sign-off A, the whole sign-off run of revision A at commit b39baea (run
  ``main``);
* sign-off B, the recorded whole sign-off run of revision B (run ``revb``,
  routed from commit c1628b0);
* clock report, ``flow/clock_report.tcl`` (``make clock-report``) on each
  revision's final layout, with the parasitics that its sign-off run
  extracted.

Pins
----

Signal pins are 24 x 84 nm shapes on the die edge, on M5 along the north and
south edges and on M4 along the west edge. The east edge has none. Within a
group the pins follow the order of the port list, so ``fs_in_valid`` is the
westmost pin of the north edge and ``job_cmd_valid`` the southmost of the west
edge. Positions are pin centres in the final DEF of both revisions.

=====  =====  ====  ===================  ============  ==================================
Edge   Layer  Pins  Along the edge (um)  Pitch (um)    Ports
=====  =====  ====  ===================  ============  ==================================
north  M5     262   3.420 to 222.252     0.816, 0.864  ``fs_in_*`` up to 112.428,
                                                       ``fs_out_*`` from 113.244
west   M4     54    3.468 to 51.996      0.912, 0.960  ``job_cmd_*``, then ``job_done_*``
south  M5     36    9.612 to 216.108     see below     clock, reset, tick and scan
east          0
=====  =====  ====  ===================  ============  ==================================

On the south edge ``rst_n``, ``clk``, ``ref_tick`` and ``scan_en`` sit at
x = 75.948, 76.908, 77.916 and 78.924 um, below the lane channel. Each
chain's ``scan_out[i]`` lies 0.576 um east of its ``scan_in[i]``, which is at
x = 9.612 + 13.728 i um, except that chain 5 moves to 80.652 um to clear the
clock pins.

Supplies
--------

``VDD`` and ``VSS`` are the block's top straps, 1.6 um wide, on M9 (vertical,
from y = 2.151 um to about 160.9 um) and on M8 (horizontal, from x = 2.160 to
223.506 um). They come in pairs, ``VSS`` and then ``VDD`` 1.2 um apart, on a
21.6 um pitch. The supply is 0.7 V at the typical corner.

===  =====  ======  ==================================
Net  Layer  Straps  Lower or left edge of strap k (um)
===  =====  ======  ==================================
VSS  M9     11      x = 5.36 + 21.6 k, k = 0 to 10
VDD  M9     10      x = 8.16 + 21.6 k, k = 0 to 9
VSS  M8     8       y = 5.36 + 21.6 k, k = 0 to 7
VDD  M8     8       y = 8.16 + 21.6 k, k = 0 to 7
===  =====  ======  ==================================

The top connects its grid to every M9 strap along its length, by V9 vias
from Pad onto the strap. The M8 straps are joined to the M9 straps inside the
block and need no connection of their own. Note that sign-off took an ideal
supply on all 21 M9 straps for the IR drop below, so a strap that the top
leaves unfed puts the block's drop above that figure.

Layers
------

The block routes its signals on M2 to M7, and its grid uses M1, M2 and M5 to
M9 with via stacks through M3 and M4 (Upmixer block specification, section
Power grid). No metal layer is free over the block, so the abstract blocks
M1 to M9 over the whole die, pins aside, and the top routes over the block on
Pad alone. No top has yet been built on this abstract, so whether a top's
router and grid generator place V9 vias onto pins inside the blocked M9 is
untried.

=====  =====================================  =================  ==================
Layer  Use in the block                       Signal wire (mm),  Top over the block
                                              sign-off A, B
=====  =====================================  =================  ==================
M1     cell pins, supply rails                0, 0               no
M2     signals, supply rails                  103.9, 102.9       no
M3     signals                                159.0, 158.3       no
M4     signals, west pins, macro pins         129.6, 129.8       no
M5     signals, north and south pins, straps  97.9, 95.5         no
M6     signals, straps                        94.2, 91.1         no
M7     signals, straps                        39.4, 39.1         no
M8     supply pins                            0, 0               no
M9     supply pins                            0, 0               no, V9 onto pins
Pad    none                                                      yes
=====  =====================================  =================  ==================

Clock
-----

``clk`` drives two buffers next to its pin, the root of the register tree and
the root of the macros' own shallow tree. Its load is about 2.6 fF in
revision A and 2.8 fF in B (clock report, slow corner). The register latency
is what the top balances against its other sinks, and its mean is also the
reference of every port budget. The macros are clocked ahead of the
registers, by about 80 ps at the slow corner and 47 to 49 ps at the fast one,
which meets their hold without delay cells.

A pin's latency is taken midway between its early and late arrival with the
5% derates, as sign-off takes it, and the spread is the largest latency less
the smallest. The sinks are 15,298 registers in A, 15,347 in B and the 22
clock pins of the macros. Figures are in ps, from the clock report.

=======  =========  ===================  ===================  ========  ========
Corner   Sinks      A min, mean, max     B min, mean, max     A spread  B spread
=======  =========  ===================  ===================  ========  ========
slow     registers  263.8, 270.5, 283.5  261.7, 270.0, 278.2  19.8      16.5
slow     macros     186.5, 189.7, 194.5  187.5, 191.0, 195.6  8.0       8.1
typical  registers  196.0, 201.5, 211.0  191.3, 200.1, 208.0  15.0      16.7
typical  macros     137.9, 141.0, 146.3  138.7, 141.6, 146.9  8.4       8.2
fast     registers  156.9, 162.2, 169.8  150.5, 160.1, 168.1  12.8      17.6
fast     macros     110.0, 113.1, 118.6  110.4, 113.3, 119.0  8.6       8.6
=======  =========  ===================  ===================  ========  ========

The register figures agree with sign-off's own to 0.1 ps (mean latency 270.6,
201.5 and 162.2 ps in sign-off A, 270.1, 200.0 and 160.1 ps in sign-off B).
In sign-off the 521 registers on port paths lie within 6.6 ps (A) and 6.4 ps
(B) of the mean at the slow corner, and the clock slew at the register pins
is at most 26.7 ps (A) and 27.9 ps (B) at the typical corner.

Port budgets
------------

The constraints of the two modes (``constraints/func.sdc`` and
``constraints/shift.sdc``) are the block's timing contract. Every input and
output delay counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin, because the constraints take as reference the register
whose latency lies nearest that mean at every corner. For example, in
revision A at the slow corner the mean arrival is 270.6 ps after the edge at
the pin. An ``fs_in`` bit must then be stable 270.6 + 580 = 850.6 ps after
that edge and keep its old value until 270.6 ps after it. An ``fs_out`` bit
is stable 270.6 + 888 - 580 = 578.6 ps after the edge and does not change
before 270.6 ps.

=====  =========================================================  ===========  ============
Mode   Ports                                                      Input (ps),  Output (ps),
                                                                  max and min  max and min
=====  =========================================================  ===========  ============
func   ``fs_in_valid``, ``fs_in_last``, ``fs_in_data``,           580, 0
       ``fs_out_ready``
func   ``fs_in_ready``, ``fs_out_valid``, ``fs_out_last``,                     580, 0
       ``fs_out_data``
func   ``job_cmd_valid``, ``job_cmd_pair``, ``job_done_ready``    400, 0
func   ``job_cmd_ready``, ``job_done_valid``, ``job_done_pair``,               400, 0
       ``job_done_status``, ``job_done_stamp``
func   ``scan_in``, ``scan_out`` (idle)                           444, 0       444, 0
shift  every input but ``clk``, ``rst_n``, ``ref_tick`` and       2500, 0      2500, 0
       ``scan_en``, every output
=====  =========================================================  ===========  ============

=======================  ======================================================
Setting                  Value
=======================  ======================================================
``clk`` period           888 ps in func, 5,000 ps in shift
clock uncertainty        25 ps setup, 8 ps hold
derates                  5% early and late on cells and nets, 10% on the macros
driver of every input    ``BUFx2_ASAP7_75t_R``
load on every output     4 fF
``rst_n``, ``ref_tick``  at most 888 ps to the synchronizer's first stage,
                         clock latency ignored, no hold check
``scan_en``              held at 0 in func and at 1 in shift
=======================  ======================================================

The asynchronous inputs meet their bound with 819 ps (``rst_n``) and 794 ps
(``ref_tick``) to spare in sign-off A.

The timing views in ``views/`` carry these budgets as arcs, and Hand-off
views, section Timing views, gives the conventions a top must follow.
Two matter most. The clock-to-output arcs carry no derate, so the top's own
5% applies to them. The setup arcs of ``rst_n`` and ``ref_tick`` include the
latency of the synchronizer's first stage (about 240 ps at SS), so a top that
bounds these inputs with ``-ignore_clock_latency`` reads them that much too
optimistic.

IR drop and power
-----------------

The specification's 3% per rail is shared between the block and the top,
since their drops add. The block's static drop at the workload (typical
corner, 4 mW a macro, ideal supply on the M9 straps) leaves the top the
smaller remainder of the two revisions.

====  ==============  ==============  ===============
Rail  Sign-off A      Sign-off B      Left to the top
====  ==============  ==============  ===============
VDD   18.8 mV, 2.69%  18.7 mV, 2.67%  2.2 mV, 0.31%
VSS   18.1 mV, 2.58%  18.0 mV, 2.56%  2.9 mV, 0.42%
====  ==============  ==============  ===============

The worst point of both rails lies at the register file ``u_fft.u_ws3``
(107.7, 53.2 um) in both revisions. The block draws about 224 mA at the
workload, so the top's grid from its bumps to the M9 straps has about
10 milliohm to spend on VDD.

==============================  ==========  ==========
Power at the workload (mW, TT)  Sign-off A  Sign-off B
==============================  ==========  ==========
clock network                   6.1         6.1
registers                       15.5        15.8
logic                           9.8         10.4
macros                          124.9       124.9
total                           156.3       157.1
leakage, included above         1.9         2.0
==============================  ==========  ==========

The workload is the testbench run ``test=workload`` on the final netlist,
58.0 us at 888 ps. The macro row holds their Liberty power and the 4 mW a
macro that the specification takes, 56 mW in all, so it is an estimate.
Glitch power is left out.

Scan chains
-----------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` through mux-D scan
flops. ``flow/scan_stitch.tcl`` stitches them by location after global
placement. Chain i takes the i-th vertical strip of flops from the west,
climbs the strip's west half from the south edge and comes back down its east
half, so both ends lie near the chain's pins. No chain ends on a
synchronizer's first stage. The order is written to
``build/flow/<run>/5_place_chains.txt``, one line a chain with ``chain``, the
index and then the flops from ``scan_in`` to ``scan_out``.

In mode ``shift`` ``scan_en`` is 1, ``clk`` runs at 200 MHz and every port
has 2,500 ps outside.

========  ======  ==================================  =============================================
Revision  Chains  Flops a chain                       Order
========  ======  ==================================  =============================================
A         16      956, or 957 in chains 7 and 15      ``build/flow/main/5_place_chains.txt``
B         16      959, or 960 in chains 5, 10 and 15  ``build/flow/revb/5_place_chains.txt`` of the
                                                      revision B tree
========  ======  ==================================  =============================================

Caveats
-------

* The macros have typical timing views only. Sign-off times them at every
  corner with a 10% derate, so paths through a macro, the macros' power and
  the IR drop are estimates.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to every cell
  pin and supply and extracted no device, and the macros are black boxes
  checked at their LEF pins.
* DRC ran the flow's deck on the windows that sign-off samples, 79 of the
  die's 391 windows of 10 um (a fifth, drawn by its seed), in both revisions.
  Markers in rules that stock blocks break too (48,409 in 13 rules in A,
  46,585 in 14 in B) were not judged. The rest of the die and the macros'
  insides were not checked.
* The IR drop is static, with an ideal supply on each M9 strap.
