===========================================
Supply grid for the top's feed (grid, main)
===========================================

Release 1.0 signed off a static drop of 2.69% (VDD) and 2.58% (VSS) with an
ideal supply along the whole length of every M9 strap. A top can feed an M9
strap only by V9 vias where its Pad straps cross it, and the drops of block
and top add, so for release 1.1 the block takes at most half of the 3% per
rail, 1.5% (10.5 mV), with the feed at those crossings.

Where the drop went in release 1.0
==================================

We read sign-off's voltage and current tables (``ir/VDD.voltage.csv``,
``ir/VSS.current.csv`` and their pairs) of the 1.0 layout of revision A and
split the drop at the worst point by layer with ``make ir-split``
(``flow/ir_layers.py``). Each step makes one more level ideal, from the feed
down, and solves the grid again with the sign-off run's instance power, 4 mW
added to each macro, and the kit's sheet and cut resistances as sign-off takes
them (0.401 ohm a square on M7, M8 and M9, 0.38 on M6, 0.463 on M5; 6.3 ohm a
cut on V8, 8.2 on V7 and V6). The steps add up to the drop at that point, and
the first step equals sign-off's figure to 0.01 mV. We did it once with 1.0's
feed (every M9 strap along its length) and once with the feed of Pad straps
21.6 um apart, crossing each strap midway between 1.0's M8 straps
(y = 19.76 + 21.6 k for VDD, 16.96 + 21.6 k for VSS), which is the worst
phase for that grid.

=================================  ======  ======  ======  ======
Level (mV at the worst point)      Strap   Strap   Pad     Pad
                                   VDD     VSS     VDD     VSS
=================================  ======  ======  ======  ======
M9 straps                          0.00    0.00    21.55   17.83
V8, M8 to M9                       0.24    0.30    0.27    0.30
M8 straps                          3.25    1.99    3.27    1.74
V7, M7 to M8                       0.35    0.39    0.44    0.53
M7 straps                          3.68    4.12    3.09    4.08
V6, M6 to M7                       0.37    0.37    0.48    0.49
M6 straps                          5.17    5.18    2.67    0.96
V5, M5 to M6                       0.92    0.93    0.93    0.92
M5 straps and macro grid           2.09    2.11    2.10    1.82
stacks M2 to M5 and macro pins     2.75    2.66    2.69    2.60
rails M1 and M2                    0.00    0.00    0.00    0.00
whole drop                         18.81   18.06   37.47   31.27
share of 0.7 V                     2.69%   2.58%   5.35%   4.47%
=================================  ======  ======  ======  ======

With the straps fed along their length, the worst point is the register file
``u_fft.u_ws3`` (107.7, 53.2 um) in the east bank column, and the drop is
spent in M6, M7 and M8 over the bank columns (about 12 mV of 18.8). Fed at
the Pad crossings, the worst point moves to ``u_fft.u_ws0`` (46.1, 19.1 um)
at the south end of the west bank column, and more than half of the drop is
M9: each crossing lies 10.8 um from the nearest M8 strap of its net, 2.7 ohm
of 1.6 um strap, and the bank columns' register files draw about 15 mA each.
Sign-off's own run with those feed points read 5.35% and 4.47% for revision
A and 5.39% for revision B's VDD. The worst points, from the first step's
voltage table (mV of drop):

==========================  ===============  ============  ==========  ==========
Point                       Place (um)       Strap VDD     Pad VDD     Pad VSS
==========================  ===============  ============  ==========  ==========
``u_fft.u_ws0``             46.1, 19.1       15.93         37.47       31.27
``u_fft.u_ws1``             46.1, 53.2       17.82         32.77       29.12
``u_fft.u_ws2``             107.7, 19.1      17.32         33.60       28.93
``u_fft.u_ws3``             107.7, 53.2      18.81         below 31.1  27.97
``u_fft.u_ss2``             107.7, 87.3      17.92         below 31.1  26.55
rows west of west banks     40.2 to 40.8,    below 15.5    31.15       25.99
                            17.0
==========================  ===============  ============  ==========  ==========

The register files of both bank columns take every one of the worst places,
and the rows just west of the west column follow.

Grids tried
===========

Each grid was rebuilt on revision A's 1.0 routed layout, with only the supply
grid replaced, and solved as sign-off solves it, at the Pad feed. The figure
is the worst VDD drop over the phases of the Pad straps that were tried (one
phase for the first rows).

=====  ==========================================================  ========  ===========================================
Grid   Change over the previous row                                VDD (mV)  What it showed
=====  ==========================================================  ========  ===========================================
1.0    pins on M8 and M9, M8 1.6 um at 21.6 um pitch               37.5      M9 from feed to M8 is most of the drop
v1     M8 at 10.8 um pitch                                         16.5      M8 pitch is the lever on M9's share
v5     M8 1.6 um at 5.4 um pitch, an M7 pair over the east banks   13.7      the register files' macro grid is next
v7     register files' M5 at 2.16 um instead of 4.32               10.7
v8     register files' M5 at 1.08 um                               13.5      9.5 at one phase, 13.5 at another: a
                                                                             crossing midway between M8 straps costs
v9     M8 0.8 um at 2.7 um pitch                                   11.1      M9 3.9, M6 2.5, M8 1.5 mV at the worst
v10    two M7 pairs over each register file, in its macro grid     9.9       worst point moves to the rows' ends
v12    M5 pairs at the rows' ends beside the macro columns         9.4       chosen
=====  ==========================================================  ========  ===========================================

At v10 the worst point was a row end at x = 51.9 um beside the west bank
column, where the nearest M5 strap was cut by the macro's halo and the rails
alone carried the current 5 um (3.7 mV of 9.9 in M1 and M2). v12 adds an M5
pair wherever a row starts or ends beside a macro column more than 1 um from
a strap, eight pairs in all. v12 stayed within 1.5% at every phase tried
(7.0 to 9.4 mV on VDD, at most 7.4 mV on VSS). Wider M6 and M5 at half pitch
in the channels, which cost signal tracks, were not needed.

The chosen grid
===============

``flow/grid.tcl`` now builds: supply pins on M9 only, at the positions,
width and pitch of 1.0; M8 0.8 um wide every 2.7 um for each net; the
register files' own macro grid with M5 at 1.08 um and two M7 pairs up to M8;
the memories' macro grid as before; and M5 pairs at the row ends. The
channels, the core M5, M6 and M7 and the macro positions are as in 1.0.

Global route and placed timing
==============================

We ran the flow with the new grid and without spare cells (run ``grid``),
then with spare cells too and the routing stage as released (``make
signoff``, runs ``main`` and ``revb``).
Overflow is the global router's last report, and the congestion markers are
its remaining ones, counted by floorplan column.

=====================  ========  =========  =========================  ===========  ===========
Run                    Overflow  Markers    Lane, statistics channels  Placed WNS   Final (flow)
                       (tracks)                                        (ps)         setup, hold
=====================  ========  =========  =========================  ===========  ===========
A, release 1.0         48        41         3, 1                       +11.1        +19.2, +6.5
A, grid                27        18         1, 0                       +12.4        +16.9, +5.7
A, main (spares)       22        18         0, 0                       +12.4        +24.1, +7.5
B, release 1.0         41        3          2, 0                       +9.5         +28.8, +6.3
B, revb (spares)       17        17         1, 0                       +11.3        +17.0, +6.5
=====================  ========  =========  =========================  ===========  ===========

The remaining markers lie at the west bank column's edges and in the frame
read channel, as in 1.0. Every run routed with no router violation.

Feed phase
==========

Sign-off's analysis of run ``grid`` with VDD fed at y = 22.156 + 21.6 k and
VSS at 21.96 + 21.6 k read 1.35% (9.44 mV) and 1.05% (7.38 mV). We then
solved that layout at 21 phases of VDD and 20 of VSS over one pitch with
``flow/ir_layers.py``. The solver joins a feed square to the grid at its own
nodes, so the drop moves in steps with the phase (7.0 to 9.4 mV on VDD, 6.6
to 9.35 mV on VSS). The worst phases were y = 22.156 (VDD, 9.44 mV) and
y = 23.9 (VSS, 9.35 mV), and those are the configuration's sources
(``flow/feed_points.py``).

Sign-off and the split after
============================

With spare cells added and the flow's routing stage as released, sign-off's
``ir`` check on the final layouts read, with the configuration's feed points:

========  ===============  ===============
Rail      Revision A       Revision B
========  ===============  ===============
VDD       9.45 mV, 1.35%   9.39 mV, 1.34%
VSS       9.36 mV, 1.34%   9.29 mV, 1.33%
========  ===============  ===============

The goal of 1.5% that the configuration sets passed in both revisions, and
the worst point of both rails is the register file ``u_fft.u_ws0``. The
split of revision A's final layout (``make ir-split`` with that run's
instance power) against the 1.0 layout at the Pad feed:

=================================  =========  =========  =========  =========
Level (mV at the worst point)      1.0 VDD    1.1 VDD    1.0 VSS    1.1 VSS
=================================  =========  =========  =========  =========
M9 straps                          21.55      3.88       17.83      4.93
V8, M8 to M9                       0.27       0.11       0.30       0.13
M8 straps                          3.27       1.70       1.74       0.87
V7, M7 to M8                       0.44       0.10       0.53       0.11
M7 straps                          3.09       0.63       4.08       0.45
V6, M6 to M7                       0.48       0.34       0.49       0.32
M6 straps                          2.67       0.61       0.96       0.68
V5, M5 to M6                       0.93       0.31       0.92       0.32
M5 straps and macro grid           2.10       0.75       1.82       0.67
stacks M2 to M5 and macro pins     2.69       1.02       2.60       0.87
rails M1 and M2                    0.00       0.00       0.00       0.00
whole drop                         37.47      9.45       31.27      9.36
=================================  =========  =========  =========  =========

M9 still takes about half of what is left, since its straps keep 1.0's width
and the crossings of a worst-phase feed lie up to 1.35 um from an M8 strap.
The block draws about 224 mA, so a Pad pitch finer than 21.6 um is the
top's lever, not the block's.

Not checked
===========

The grids other than the chosen one were judged on the 1.0 layout with the
grid replaced, not routed. Their signal routing was not redone, so only the
chosen grid's congestion and timing were seen. The phase scan covers one
pitch in 2.7 um steps, refined near the worst, on the layout without spare
cells; the configuration's phases were not scanned again on the final
layouts. The drop is static, at the typical corner.
