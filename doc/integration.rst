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
* The command must be accepted no later than two edges after the job's
  header beat. A message whose command comes later is dropped without a
  report, and the DMA sends it again, which the waiting command then runs.
* The DMA stores the context words and tail of a result only after the job's
  report has been accepted with status bit 0 low. Until then it keeps the
  pair's previous context, so that a job run again after a reset or a failed
  hop starts from the same state as the first time.
* Status bit 0 marks a failed hop, a job whose message was cut short or too
  long. Its result is complete on the link but its contents are not valid, and
  the DMA must drop them.
* Status bit 1 marks a repeated command, a second command for the pair taken
  before the edge at which the last beat of the job's result is accepted. The
  result is valid, so a report with status 2 is stored like one with status
  0, and one with status 3 is a failed hop. The repeated command is spent
  with this report and does not carry over to the pair's next hop.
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

* sign-off A, the whole sign-off run of revision A (run ``main``) in
  release 1.1's clean clone at commit 6c898c8, whose layout is byte for byte
  that of the recorded run in the working checkout;
* sign-off B, the whole sign-off run of revision B (run ``revb``) as laid out
  for release 1.4 (run record Surround floor of revision B (release 1.4));
* clock report, ``flow/clock_report.tcl`` (``make clock-report``) on each
  revision's final layout, with the parasitics that its sign-off run
  extracted;
* ``make ir-split`` on revision A's final layout, with the instance power of
  sign-off A.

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

The top must place the block at R0 with its origin on a multiple of 8.64 um
from the top's own origin, in x and in y. That is 32 rows of 0.27 um and the
least common multiple of the kit's track pitches from M1 to Pad (0.036,
0.048, 0.064 and 0.08 um, with the offsets of the platform's track file
counted from the die's origin). Every pin then lies on one of the top's own
tracks, the M5 pins at x = 0.012 + 0.048 k and the M4 pins at
y = 0.012 + 0.048 k, and the M9 straps keep the M9 track grid below. M4 and
M5 take wires on their tracks alone, so a block placed off this grid has
pins that no top wire can reach. The trial top (section Trial top) placed
the block at (8.64, 8.64) um.

Supplies
--------

``VDD`` and ``VSS`` are the block's supply pins, 1.6 um wide straps on M9
(vertical, from y = 2.151 um to about 160.9 um). They come in pairs, ``VSS``
and then ``VDD`` 1.2 um apart, on a 21.6 um pitch, at the same places as in
release 1.0. The supply is 0.7 V at the typical corner.

===  =====  ======  ==================================
Net  Layer  Straps  Lower or left edge of strap k (um)
===  =====  ======  ==================================
VSS  M9     11      x = 5.36 + 21.6 k, k = 0 to 10
VDD  M9     10      x = 8.16 + 21.6 k, k = 0 to 9
===  =====  ======  ==================================

The top feeds the block only through V9 vias from its Pad straps where they
cross the M9 straps. This is a requirement on the top: the Pad straps of
each net must cross every M9 strap of that net at most 21.6 um apart along
it, with V9 vias at every crossing, and the first and last crossings must lie
within 21.6 um of the strap's ends. The block's sign-off analysis feeds each
net at exactly such points, 1.6 um squares on every M9 strap at
y = 22.156 + 21.6 k um for ``VDD`` and y = 23.9 + 21.6 k um for ``VSS``
(k = 0 to 6), which is the phase of the Pad straps that gave each net its
worst drop in a scan over one pitch (run record Supply grid for the top's
feed). The drop along M9 between the crossings is therefore part of the
block's share below. A top with a finer Pad pitch only lowers it.

Inside the block, M8 straps 0.8 um wide run across the core every 2.7 um for
each net and join every M9 strap of their net, so that each V9 crossing lies
within 1.35 um of an M8 strap. They are internal to the block and are not
pins.

Layers
------

The block routes its signals on M2 to M7, and its grid uses M1, M2 and M5 to
M9 with via stacks through M3 and M4 (Upmixer block specification, section
Power grid). The abstract blocks M1 to M8 over the whole die and leaves M9
open but for the supply straps, which are the ``VDD`` and ``VSS`` pins there.
The top can therefore route over the block on M9 between the straps, and on
Pad.

M8 stays blocked for two reasons. It holds the block's own dense M8 grid, and
it is the layer directly above the block's M7 signal and clock wires. The
block's parasitics are extracted with nothing above M8, so a top wire there
would add coupling that neither the block's sign-off nor its timing views
include, and revision B's hold slack at FF is only a few picoseconds. Top
wires on M9 keep the block's M8 straps between them and M7.

=====  =====================================  =================  ==================
Layer  Use in the block                       Signal wire (mm),  Top over the block
                                              sign-off A, B
=====  =====================================  =================  ==================
M1     cell pins, supply rails                0, 0               no
M2     signals, supply rails                  102.3, 106.0       no
M3     signals                                158.8, 157.8       no
M4     signals, west pins, macro pins         128.5, 132.6       no
M5     signals, north and south pins, straps  95.9, 94.8         no
M6     signals, straps                        91.5, 93.4         no
M7     signals, straps                        41.0, 40.8         no
M8     supply straps                          0, 0               no
M9     supply pins                            0, 0               between the straps
Pad    none                                                      yes
=====  =====================================  =================  ==================

Top wires on M9 must keep the kit's wide-metal spacing from the straps. In
the technology LEF's M9 spacing table a shape of 1 um width or more needs
1.0 um to any shape beside it over a parallel run of 1.8 um or more, so a top
wire that crosses the block keeps 1.0 um from the 1.6 um straps. Two narrow
top wires need only 0.04 um between them, because the table is indexed by the
wider shape. The gap between a ``VDD`` strap and the next ``VSS`` strap is
17.2 um, which leaves 15.16 um for wire centres.

=================================  ==========  ==============  ==============
Top wire width and spacing (um)    Pitch (um)  Wires per gap   On the block's
                                                               track grid
=================================  ==========  ==============  ==============
0.04, 0.04 (minimum)               0.08        190             189
0.12, 0.04                         0.16        95              95
0.5, 0.5                           1.0         15              15
1.0, 1.0                           2.0         8               8
=================================  ==========  ==============  ==============

The block's M9 track grid is x = 0.116 + 0.08 k um. Each of the ten gaps
holds the same count, and the 1.2 um gap inside each pair holds none. An own
check (``make abstract-check``) holds each revision's abstract to its GDS
both ways: every M9 shape of the layout lies inside a pin of its own net, and
the abstract has no M9 obstruction outside the straps. The trial top (section
Trial top) ran 64 wires over the block in these gaps, two of them on the first
legal tracks beside a strap of each net, and joined every strap to Pad by V9.

Clock
-----

``clk`` drives two buffers next to its pin, the root of the register tree and
the root of the macros' own shallow tree. Its load is about 2.6 fF in both
revisions (clock report, slow corner). The register latency is what the top
balances against its other sinks, and its mean is also the reference of every
port budget. The macros are clocked ahead of the registers, by about 78 ps at
the slow corner and 46 to 48 ps at the fast one, which meets their hold
without delay cells.

A pin's latency is taken midway between its early and late arrival with the
5% derates, as sign-off takes it, and the spread is the largest latency less
the smallest. The sinks are 15,339 registers in A and 15,388 in B (the 41
spare flops among them) and the 22 clock pins of the macros. Figures are in
ps, from the clock report.

=======  =========  ===================  ===================  ========  ========
Corner   Sinks      A min, mean, max     B min, mean, max     A spread  B spread
=======  =========  ===================  ===================  ========  ========
slow     registers  263.5, 273.2, 283.0  260.4, 268.9, 280.2  19.6      19.8
slow     macros     192.0, 195.2, 200.3  191.2, 193.8, 199.2  8.3       7.9
typical  registers  195.0, 202.8, 210.2  192.3, 199.7, 208.4  15.2      16.1
typical  macros     142.6, 145.4, 150.9  141.4, 144.2, 149.8  8.3       8.4
fast     registers  155.8, 162.7, 169.8  153.3, 160.7, 168.6  14.0      15.3
fast     macros     113.6, 116.5, 122.4  112.6, 115.4, 121.4  8.8       8.7
=======  =========  ===================  ===================  ========  ========

The register figures agree with sign-off's own to 0.1 ps (mean latency 273.3,
202.8 and 162.7 ps in sign-off A, 268.9, 199.7 and 160.6 ps in sign-off B).
In sign-off the 521 registers on port paths in A (520 in B) lie within 7.8 ps
(A) and 8.6 ps (B) of the mean at every corner, and the clock slew at the
register pins is at most 29.6 ps (A) and 26.6 ps (B).

Port budgets
------------

The constraints of the two modes (``constraints/func.sdc`` and
``constraints/shift.sdc``) are the block's timing contract. Every input and
output delay counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin, because the constraints take as reference the register
whose latency lies nearest that mean at every corner. For example, in
revision A at the slow corner the mean arrival is 273.3 ps after the edge at
the pin. An ``fs_in`` bit must then be stable 273.3 + 580 = 853.3 ps after
that edge and keep its old value until 273.3 ps after it. An ``fs_out`` bit
is stable 273.3 + 888 - 580 = 581.3 ps after the edge and does not change
before 273.3 ps.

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

``ref_tick`` meets its bound with 822 ps to spare in sign-off A and 818 ps in
B, as the worst path of mode ``shift`` at the slow corner. Sign-off does not
report the margin of ``rst_n`` on its own.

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
since their drops add. The block takes half, 1.5% (10.5 mV), which sign-off
holds as a goal. Its static drop is computed at the workload (typical corner,
4 mW a macro) with the supply fed only at the V9 crossings of the top's Pad
straps that section Supplies requires, so the drop along the M9 straps
between the crossings is the block's. The rest of each rail is the top's, for
its own grid from the bumps down to those crossings.

====  ==============  ==============  ===============
Rail  Sign-off A      Sign-off B      Left to the top
====  ==============  ==============  ===============
VDD   9.45 mV, 1.35%  9.23 mV, 1.32%  11.55 mV, 1.65%
VSS   9.36 mV, 1.34%  9.13 mV, 1.30%  11.64 mV, 1.66%
====  ==============  ==============  ===============

The worst point of both rails lies at the register file ``u_fft.u_ws0``
(46.1, 19.1 um), at the south end of the west bank column, in both
revisions. At that point 3.9 mV of VDD's 9.45 mV (and 4.9 of VSS's 9.36) is
spent along M9 between a crossing and the block's M8 straps, 1.7 (0.9) in M8
and the rest below M8 (``make ir-split`` on revision A's final layout, run
record Supply grid for the top's feed). The block draws about 224 mA at the
workload, so the top has about 50 milliohm to spend on VDD from its bumps to
the crossings.

==============================  ==========  ==========
Power at the workload (mW, TT)  Sign-off A  Sign-off B
==============================  ==========  ==========
clock network                   6.3         6.3
registers                       15.6        15.4
logic                           9.8         10.0
macros                          124.9       124.9
total                           156.6       156.6
leakage, included above         1.9         1.9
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

Spare cells
-----------

The base layers of each revision hold 41 clusters of spare cells for
metal-only changes. Each cluster has 16 cells in two neighbouring rows, about
3.5 um by 0.54 um: one scan flop of the registers' own type
(``SDFHx1_ASAP7_75t_R``, which 13,816 of revision A's 15,298 registers use),
its hold inverter, two inverters, two buffers, two NAND2, two NOR2, one AOI22,
one OAI22, one XOR2, one AO22, a TIELO and a TIEHI. The kit has no 2:1
multiplexer, so a multiplexer is built from the AO22 and one of the
inverters. Every spare cell is named ``spare_NN_CELL``, where ``NN`` is the
cluster and ``CELL`` the name in the first table below.

The floorplan places the clusters before the standard cells, so placement
works around them, and fixes them. ``flow/spares.tcl`` finds the channels
from the rows that remain once the macros and their halos are cut out and
gives each of the seven channels the fewest clusters in columns and rows that
reach every free site within 19.5 um of a cluster's centre. The floorplan
check (``make check``, in CI too) holds the count, the contents of each
cluster, a driver on every spare input, the flop's hold loop, and that every
register lies within 20 um of a cluster's centre, in a straight line from the
register's centre to the centre of the box around the cluster's cells. The
farthest register lies 18.69 um from a cluster in revision A and 19.07 um in
B. The clusters sit at the same places in both revisions.

.. Generated by flow/spare_table.py from build/flow/main/8_finish.def

.. table:: Cells of every spare cluster

   =====  ===================  ===================================================================================================
   Cell   Master               Pins
   =====  ===================  ===================================================================================================
   flop   SDFHx1_ASAP7_75t_R   CLK clk through 7 buffers, QN spare_NN_q, D spare_NN_d, SE scan_en through 5 buffers, SI spare_NN_d
   hold   INVx1_ASAP7_75t_R    A spare_NN_q, Y spare_NN_d
   tielo  TIELOx1_ASAP7_75t_R  L spare_NN_low
   tiehi  TIEHIx1_ASAP7_75t_R  H open
   inv0   INVx2_ASAP7_75t_R    A spare_NN_low, Y open
   inv1   INVx2_ASAP7_75t_R    A spare_NN_low, Y open
   buf0   BUFx2_ASAP7_75t_R    A spare_NN_low, Y open
   buf1   BUFx2_ASAP7_75t_R    A spare_NN_low, Y open
   nand0  NAND2x1_ASAP7_75t_R  A spare_NN_low, B spare_NN_low, Y open
   nand1  NAND2x1_ASAP7_75t_R  A spare_NN_low, B spare_NN_low, Y open
   nor0   NOR2x1_ASAP7_75t_R   A spare_NN_low, B spare_NN_low, Y open
   nor1   NOR2x1_ASAP7_75t_R   A spare_NN_low, B spare_NN_low, Y open
   aoi22  AOI22x1_ASAP7_75t_R  A1 spare_NN_low, A2 spare_NN_low, B1 spare_NN_low, B2 spare_NN_low, Y open
   oai22  OAI22x1_ASAP7_75t_R  A1 spare_NN_low, A2 spare_NN_low, B1 spare_NN_low, B2 spare_NN_low, Y open
   xor2   XOR2x2_ASAP7_75t_R   A spare_NN_low, B spare_NN_low, Y open
   ao22   AO22x1_ASAP7_75t_R   A1 spare_NN_low, A2 spare_NN_low, B1 spare_NN_low, B2 spare_NN_low, Y open
   =====  ===================  ===================================================================================================

.. table:: Spare clusters, centres in die coordinates

   ========  ======  ======  ====================================================  =====
   Cluster   x (um)  y (um)  Place                                                 Cells
   ========  ======  ======  ====================================================  =====
   spare_00  5.8     14.6    beside the frame store macros                         16
   spare_01  5.8     39.7    beside the frame store macros                         16
   spare_02  30.5    15.9    frame read channel                                    16
   spare_03  30.5    43.2    frame read channel                                    16
   spare_04  30.5    70.7    frame read channel                                    16
   spare_05  30.5    98.3    frame read channel                                    16
   spare_06  30.5    125.5   frame read channel                                    16
   spare_07  64.2    15.9    beside the lane channel macros                        16
   spare_08  64.2    43.2    beside the lane channel macros                        16
   spare_09  64.2    70.7    beside the lane channel macros                        16
   spare_10  64.2    98.3    beside the lane channel macros                        16
   spare_11  64.2    125.5   beside the lane channel macros                        16
   spare_12  89.7    15.9    beside the lane channel macros                        16
   spare_13  89.7    43.2    beside the lane channel macros                        16
   spare_14  89.7    70.7    beside the lane channel macros                        16
   spare_15  89.7    98.3    beside the lane channel macros                        16
   spare_16  89.7    125.5   beside the lane channel macros                        16
   spare_17  126.8   14.6    statistics and steering channel                       16
   spare_18  126.8   39.7    statistics and steering channel                       16
   spare_19  154.4   14.6    statistics and steering channel                       16
   spare_20  154.4   39.7    statistics and steering channel                       16
   spare_21  182.1   14.6    overlap-add channel                                   16
   spare_22  182.1   39.7    overlap-add channel                                   16
   spare_23  209.7   14.6    below the tail                                        16
   spare_24  209.7   39.7    below the tail                                        16
   spare_25  125.8   67.0    statistics and steering channel                       16
   spare_26  125.8   95.8    statistics and steering channel                       16
   spare_27  125.8   124.7   statistics and steering channel                       16
   spare_28  151.3   67.0    statistics and steering channel                       16
   spare_29  151.3   95.8    statistics and steering channel                       16
   spare_30  151.3   124.7   statistics and steering channel                       16
   spare_31  194.3   67.0    overlap-add channel                                   16
   spare_32  194.3   95.8    overlap-add channel                                   16
   spare_33  194.3   124.7   overlap-add channel                                   16
   spare_34  18.0    149.9   north band, over the frame store                      16
   spare_35  49.6    149.9   north band, over the banks west                       16
   spare_36  81.2    149.9   north band, over the lane channel                     16
   spare_37  112.9   149.9   north band, over the statistics and steering channel  16
   spare_38  144.5   149.9   north band, over the statistics and steering channel  16
   spare_39  176.1   149.7   north band, over the context and bin statistics       16
   spare_40  207.7   149.9   north band, over the tail                             16
   ========  ======  ======  ====================================================  =====

41 clusters, 656 cells, 69.3 um2.

The tables were generated by ``flow/spare_table.py`` from revision A's final
layout. The pins of the first table are those of cluster 00, with its nets
written as ``spare_NN``. The buffer counts on ``clk`` and ``scan_en`` differ
from cluster to cluster and between the revisions.

A metal-only change takes its cells from the cluster nearest the logic that it
changes and leaves every cell where it is. The spare cells and the tie nets
``spare_NN_low`` are marked dont_touch so that timing repair leaves them
alone, so the change script lifts that mark from the cells and nets that it
rewires. It then disconnects the inputs that it uses from ``spare_NN_low``,
connects them and the cell's output to their new nets, destroys the wires of
every net whose pins changed (the tie net included) and routes them again
incrementally. An input that the function does not need stays on
``spare_NN_low``. An input that must be held high moves to the output of
``spare_NN_tiehi``, which is otherwise open. For a multiplexer with select
``s``, ``y = s ? a : b``, the AO22 takes ``s`` and ``a`` on ``A1`` and
``A2``, and ``b`` and the output of ``inv0`` (driven by ``s``) on ``B1`` and
``B2``.

The spare flop holds its value while it is unused. Its ``D`` and ``SI`` take
its own output through the hold inverter (net ``spare_NN_d``), and ``SE`` is
on ``scan_en``, so it keeps its value in both modes. Its clock pin is a sink
of the register tree, so its clock arrives with that of the registers around
it and a change needs no clock work. To use it, the change moves ``D`` from
``spare_NN_d`` to the new next-state net, and ``spare_NN_d`` then carries the
true output and ``QN`` its inverse. Note that the flop has no reset, like
every scan flop of the kit, so a register that must reset takes the internal
reset into its next-state logic. The unused spare flops are in none of the
16 scan chains. A flop brought into use joins a chain by metal, and the
change's chain file gives the scan check the new order, as the metal fix of
release 1.2 below does.

The 656 spare cells take 69.3 um2, 0.50% of the scan netlist's cells. The
utilization figure keeps its definition (the scan netlist's cell area before
placement repair over the 28,210 um2 of core outside the macros) and does not
count the spares: 48.97% in revision A and 49.09% in B, or 49.22% and 49.33%
with them (floorplan check of each revision's final run).

Trial top
---------

We built a trial top around A1 and around B1 to put these notes to use before
a chip team does. It holds the block as released (its abstract, timing views
and GDS), one stand-in buffer beside every pin, a 64-bit feedthrough over the
block on M9, Pad straps that feed the block through V9, and nothing else.
Both tops were routed with no router violation. The run record Trial top
gives A1's figures below, and B1's top, rebuilt on release 1.4's views, is in
the run record Surround floor of revision B (release 1.4).

==============================  ==============================================
Item                            What the trial showed
==============================  ==============================================
Outline                         243.0 x 179.82 um with the block at
                                (8.64, 8.64) um, the placement grid of
                                section Pins
Pins                            all 352 reached on their own layer, 54 on M4
                                and 298 on M5, every one on the top's tracks.
                                The abstract's obstruction covers every pin
                                shape, and the router reached them anyway.
M9 over the block               64 wires between the straps, the nearest
                                1.056 um from a ``VDD`` strap and 1.064 um
                                from a ``VSS`` strap (the first legal tracks)
V9 from Pad                     157 arrays on the block's straps, 80 of
                                ``VDD`` and 77 of ``VSS``, every crossing of
                                a Pad strap with a strap of its net
Drop, top's share               0.92% (``VDD``) and 1.22% (``VSS``) in A1,
                                0.92% and 1.23% in B1, with the Pad straps fed
                                as below
Port timing                     flat and view-based slack within 0.55 ps at
                                every port, corner and mode
==============================  ==============================================

Three findings change what a top must do.

* The kit's DRC deck takes V9 cuts of exactly 40 nm (or bars of 40 by
  120 nm), while the technology LEF's V9 rule generates 32 nm cuts and its
  fixed via is 100 nm square. Both fail ``V9.W.1`` at every cut. The trial
  draws its own arrays: 40 nm cuts on a 100 nm pitch, 20 nm inside both
  edges of the M9 strap and of the Pad strap, 1,344 cuts at a full crossing
  of an 8.4 um Pad strap.
* Pad straps fed only where they leave the outline cannot carry the block's
  current. At 0.401 ohm a square (sign-off's figure for Pad) the top's share
  reads 9.7% (``VDD``) and 10.0% (``VSS``) with every Pad strap fed at both
  ends, against the 1.5% left to the top. The supply must reach the Pad
  straps over the block as well: fed at both ends and at four columns 48 um
  apart along every strap, the trial reads 0.92% and 1.22%. A chip's bumps or
  upper grid must land on the straps at about that spacing, which is what the
  50 milliohm of section IR drop and power comes to in practice.
* The port budgets count from the clock's arrival at the block's reference
  register, so a top without registers of its own times its ports against
  a virtual clock with that arrival as its latency (the arrival at the
  block's ``clk`` pin plus the block's own latency at that pin's slew), and a
  top with registers balances its tree to it. The bound on ``rst_n`` and
  ``ref_tick`` through the views must lose the first stage's latency, about
  240 ps at SS (section Port budgets).

The stand-in ``BUFx2_ASAP7_75t_R`` takes about 30 ps at SS into a block
input and 40 to 45 ps into an output's 4 fF, so the 30 ps that the top's
budgets leave for it is short by up to 15 ps at the outputs. The top's
timing still passed at every corner.

The trial also found two faults in the hand-off itself, both mended (run
record Trial top). The timing views had been written with the layout tool's
own extraction, which put the flat and view-based slack of a top port up to
13 ps apart against sign-off's extraction. They are now written with the
parasitics that sign-off extracts (section Timing views of the views' notes).
And the RTL's own port checks could fire before the first reset when a top
simulates the block as RTL from a random start, as sign-off does. In A1 and
B1 they now wait for a reset of 8 cycles.

Metal fix of release 1.2
------------------------

Revision A1 is revision A of release 1.1 and B1 is revision B of release
1.4, each with one metal-only change, which lengthens the unit of the
completion stamp's cycle field from 64 to 256 cycles and raises the
capability word's version field from 1 to 3. Cells, their places, the fill
and every layer below M1 are those of the base layout, so a top built on A or
B takes A1 or B1 without a change of floorplan, and the pins, abstract and
clock tree are the same. Every revision has the same outline, pins and
abstract.

With the 256-cycle unit the field reads ``floor(n / 256)`` for a job finishing
``n`` cycles after the tick's rising edge was taken, up to 0xFFFF, which it
reaches 16,776,960 cycles (14.9 ms) after the tick. Its resolution is 228 ns
at 1.125 GHz. A hop of 256 samples then fits with room to spare at every
supported rate:

========  ========  ==============================
Rate      Hop (ms)  Hop in stamp units (256 cycles)
========  ========  ==============================
96 kHz    2.67      11,718
88.2 kHz  2.90      12,755
48 kHz    5.33      23,437
44.1 kHz  5.80      25,510
32 kHz    8.00      35,156
========  ========  ==============================

Software tells the two units apart by the capability word (register 0x100),
whose bits 15:8 read 1 on A and B (unit 64 cycles) and 3 on A1 and B1 (unit
256 cycles). A1 reads 0x0000032A and B1 0x0000032B.

The change takes its cells from the two spare clusters nearest the cycle
counter, ``spare_00`` and ``spare_01`` beside the frame store macros, and one
gate of ``spare_11`` for the capability word. The two flops form the
prescaler (bit 0 in ``spare_01``, bit 1 in ``spare_00``). They clear on the
counter's own clear (reset or tick edge) and their terminal count enables the
counter's increment where bit 0 enters the carry and saturation logic of the
upper bits, and through an XOR where bit 0 enters its own next state. Each
flop joins one of the shortest scan chains (956 flops) by metal:

========  ===================================  ===================================
Revision  Prescale bit 0 (``spare_01_flop``)   Prescale bit 1 (``spare_00_flop``)
========  ===================================  ===================================
A1        chain 0, after                       chain 1, after
          ``u_jobctl.job_done_stamp[17]``      ``u_fft...u_lane.cosine[15]``,
                                               through ``spare_00_buf0``
B1        chain 1, after                       chain 0, after
          ``u_fft...u_lane.multiplicand_sum    ``u_jobctl.job_cmd_ready``
          [12]``, through ``spare_01_buf0``
========  ===================================  ===================================

Chains 0 and 1 then hold 957 flops, like chains 7 and 15. A scan insertion
that adds more than 10 um of wire is driven by its cluster's buffer, so that
the scan wire does not load the flop output that drives the counter's enable.

=========  ===================================  ===================================
Cluster    Used in A1                           Used in B1
=========  ===================================  ===================================
spare_00   flop, hold, nor1, xor2, ao22, buf0   flop, hold, nor1, xor2, ao22
spare_01   flop, hold, nor1, ao22, xor2         flop, hold, nor1, ao22, xor2, buf0
spare_11   ao22 (bit 9 as an OR)                ao22 (bit 9 as an OR)
=========  ===================================  ===================================

That is eight gates and two flops in each revision, the plan's estimate of
about eight. Every other cell of these clusters and the other 38 clusters
stay free. The change list of each revision, with every pin moved and every
net made or cut, is written by ``eco/change_list.py`` from the base layout's
routed netlist and kept beside the layout as ``9_fix_changes.tsv`` and
``.rst``. The change alters the masks of M2 to M7 and V1 to V6 in both
revisions. M1, M8, M9, V0, V7, V8 and every front-end and implant layer are
unchanged (``make masks-check``, which compares the two GDS layer by layer).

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
  Markers in rules that stock blocks break too (80,732 in 15 rules in A,
  80,446 in 14 in B, most of them via enclosure rules such as
  ``V7.M8.AUX.2`` at the grid's M7 to M8 vias) were not judged. The rest of the die and the macros'
  insides were not checked.
* The IR drop is static, with ideal supplies at the feed points that section
  Supplies requires of the top. The worst phase of the Pad straps was found
  by a scan over one pitch in steps of 2.7 um, refined to 0.15 to 0.3 um near
  the worst. The solver's result moves in steps with the phase, so a phase
  between two that were tried may read a little more.
