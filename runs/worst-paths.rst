=======================================
Worst paths of the release 1.2 layouts
=======================================

The four layouts of release 1.2 meet setup and hold in both modes, and the
README gives their margins. This record names the paths that set those
margins and what holds each of them. All figures come from the release 1.2
run from a clean clone at 7ac71f1 (run record Release 1.2 from a clean
clone). The clone itself is gone, but the build folder of that run was kept,
and we read sign-off's timing reports there as the run left them
(``signoff/upmixer-a/timing/func/SS/setup.rpt`` and its neighbours for
``upmixer-b``, ``upmixer-a1`` and ``upmixer-b1``, with the slack of every
endpoint in ``sta.tsv`` and the applied constraints in ``effective.sdc``
beside each report). Nothing was rerun. Cell positions come from the same
run's final DEF of each revision (``signoff/upmixer-a/layout/final.def`` and
so on).

Each report holds five paths of each path group. In ``func`` and ``shift``
at every corner the setup report first lists group ``path delay``, which holds
the two asynchronous inputs under their 888 ps max delay, and then group
``clk``. We took the worst slack over both groups and checked it against the
worst endpoint in ``sta.tsv``. Register names below drop the suffixes that
synthesis added (``$_DFF_P_``, ``$_DFFE_PP_``).

Worst paths
===========

====================================  ==========  ===========  ===========  ===========  ===========
Check (slack in ps, path number)      Group       A            A1           B            B1
====================================  ==========  ===========  ===========  ===========  ===========
setup, func, SS                       clk         +33.0 (1)    +33.0 (1)    +24.9 (2)    +24.9 (2)
hold, func, FF                        clk         +7.2 (3)     +7.2 (3)     +6.2 (5)     +6.2 (5)
hold, func, SS                        clk         +20.7 (4)    +20.7 (4)    +20.3 (6)    +20.3 (6)
setup, shift, SS                      path delay  +821.8 (7)   +821.8 (7)   +780.5 (7)   +780.5 (7)
setup, shift, SS, group clk only      clk         +2131.9 (8)  +2131.9 (8)  +2110.7 (8)  +2111.4 (8)
hold, shift, FF (the worse corner)    clk         +7.2 (3)     +7.2 (3)     +6.2 (5)     +6.2 (5)
hold, shift, SS                       clk         +20.7 (4)    +20.7 (4)    +20.3 (6)    +20.3 (6)
====================================  ==========  ===========  ===========  ===========  ===========

===  ==========================================  ========================================  ============================================
No.  Start point                                 End point                                 Held by
===  ==========================================  ========================================  ============================================
1    ``u_stats.u_instant.scaled_left_real[5]``   ``u_stats.u_instant.sum_real[30]``        deep arithmetic cone, two products and their sum
2    ``u_ola.first_b[4][0]``                     ``u_ola.sum_b[24]``                       deep arithmetic cone, a ripple-carry adder
3    lane 1 ``cosine_plus_sine[11]``             lane 1 ``cosine_plus_sine[3]``, SI        scan link
4    lane 0 ``multiplicand_imaginary[1]``        lane 0 ``multiplicand_imaginary[0]``, SI  scan link
5    ``u_steer.left_cosine[8]``                  ``u_steer.left_sine[6]``, SI              scan link
6    ``u_steer.right_sine[5]``                   ``u_steer.right_imag_sine[17]``, SI       scan link
7    ``ref_tick`` (port)                         ``u_jobctl.u_tick_sync.first_stage``      asynchronous max delay, long wire
8    ``job_done_ready`` (port)                   ``u_jobctl.job_done_stamp[1]`` in A, A1   port budget, 2,500 ps input delay
                                                 and ``[21]`` in B, B1
===  ==========================================  ========================================  ============================================

Lane N stands for ``u_fft.g_lane[N].g_present.u_lane``, and SI marks a scan
input as the end point.

In ``func`` at SS the worst path is in group ``clk`` (paths 1 and 2), and
group ``path delay`` holds path 7 there too, with the same slack as in
``shift``, since both modes bound the asynchronous inputs alike. In ``shift``
at SS the worst path is path 7 in group ``path delay``, and the worst of
group ``clk`` is path 8. Hold is worse at FF than at SS in both modes, and
``shift`` has exactly the hold paths and slacks of ``func``. Every setup,
hold and shift figure of the README and of the run record Release 1.2 from a
clean clone is found here to 0.1 ps, and the worst slacks in ``sta.tsv``
equal those of the reports.

Setup in the functional mode
============================

Path 1, revision A, ``func`` at SS::

    Startpoint: u_stats.u_instant.scaled_left_real[5]$_DFF_P_
    Endpoint: u_stats.u_instant.sum_real[30]$_DFF_P_
                        0.0369    0.0010    0.2900 ^ u_stats.u_instant.scaled_left_real[5]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         6    4.8310    0.0254    0.0536    0.3436 ^ u_stats.u_instant.scaled_left_real[5]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        13   11.6161    0.0308    0.0191    0.5229 v _129832_/Y (INVx4_ASAP7_75t_SL)
         1    1.5838    0.0223    0.0567    0.5796 v _130039_/Y (AO222x2_ASAP7_75t_L)
         1    1.7857    0.0686    0.0753    0.7197 v _162632_/SN (FAx1_ASAP7_75t_L)
         2    2.6173    0.0224    0.0422    0.8179 v _162877_/Y (MAJx2_ASAP7_75t_L)
                        0.0183    0.0000    1.0689 ^ u_stats.u_instant.sum_real[30]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
                        0.0276    0.0015    1.1371 ^ u_stats.u_instant.sum_real[30]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                                  0.0199    1.1320   clock reconvergence pessimism
                                            0.0330   slack (MET)

Path 2, revision B, ``func`` at SS::

    Startpoint: u_ola.first_b[4][0]$_DFF_P_
    Endpoint: u_ola.sum_b[24]$_DFF_P_
                        0.0289    0.0010    0.2945 ^ u_ola.first_b[4][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.4611    0.0409    0.0750    0.3695 v u_ola.first_b[4][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6399    0.0507    0.0246    0.4239 ^ _126600_/CON (FAx1_ASAP7_75t_L)
         2    1.8256    0.0765    0.0453    0.6839 ^ _140537_/CON (FAx1_ASAP7_75t_L)
         2    1.6615    0.0193    0.0311    0.9474 v _166527_/Y (MAJx2_ASAP7_75t_SL)
         2    1.4658    0.0181    0.0280    1.0597 v _166538_/Y (MAJx2_ASAP7_75t_SL)
                        0.0115    0.0000    1.0940 ^ u_ola.sum_b[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0249    0.0005    1.1394 ^ u_ola.sum_b[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0360    1.1504   clock reconvergence pessimism
                                            0.0249   slack (MET)

The 888 ps of the cycle are spent as follows (from the report lines,
rounded, so the parts add up to within 0.1 ps):

================================================  ==========  ==========
Part of the cycle (ps)                            Path 1, A   Path 2, B
================================================  ==========  ==========
clock to QN of the launching flop                 53.6        75.0
logic and wires, QN to D                          725.3       724.5
capture clock early against launch, after CRPR    21.0        7.1
setup uncertainty                                 25.0        25.0
library setup time                                30.0        31.5
slack                                             +33.0       +24.9
cells after the launching flop                    23          27
distance from launching to capturing flop         33.5 um     5.4 um
================================================  ==========  ==========

Path 1 is the multiply-add of the statistics unit's instantaneous stage,
``sum_real <= product_real_real + product_imag_imag``, two 16 x 16 products
and their sum in one cycle. About 179 ps go to recoding and selecting partial
products (an XOR2 with fanout 9 and an INVx4 with fanout 13 feeding AO222
selects), 253 ps to the compression tree with four FAx1 cells, and 293 ps to
the final carry-propagate adder, a ripple of MAJ, AO and OAI gates. No stage
is slow on its own. The largest slew is 69 ps at a full adder, the largest
load 11.6 fF, and the cells lie within 34 um, from the statistics and
steering channel into the free rows south of the bin statistics memory, so
the wires are short. Both flops hang below the clock gate ``u_stats.u_gate``,
which CRPR treats as common. The branches split right after it, and the
capture side arrives 21.0 ps too early after CRPR. From the 5% derates on
about 150 ps of separate tree, we estimate 14 ps of that as derate and 7 ps as
real skew. The same cone was already short after placement (run record Placed
timing and the longest paths), and it is a plain deep arithmetic cone, not the
cross-bin loop. In A the encoder that packs the outgoing context into its
exponent and mantissa fields (``u_stats.u_hop_right.smoothed[8]`` to
``u_stats.u_context_right.field[0]``, a chain of 20 cells, mostly AO and OA
gates) follows 0.2 ps behind at +33.2 ps.

Path 2 is the overlap-add sum ``sum_b <= first_b[4] + old_b``, a 26-bit
addition of two registers with nothing else in it. Synthesis built it as a
ripple-carry adder: nine FAx1 cells in a row along the carry (327 ps, output
slews up to 77 ps), then AOI and OAI pairs and six MAJx2 (170 ps). Every
fanout is 3 or less, the largest load is 2.5 fF and the whole path lies within
about 6 um (the overlap-add registers sit in the statistics and steering
channel near x = 135 um in both revisions), so neither a wire nor a load holds
it. The launching flop is an SDFHx1 in LVT with a 75.0 ps clock to QN, 21 ps
slower than path 1's SDFHx4 in SLVT. Both flops hang below
``u_ola.u_drain_gate``, which CRPR treats as common. The same adder has
+81.1 ps in revision A, whose netlist came from a different synthesis. We did
not trace why the two netlists differ there. In B three families lie within
0.8 ps: this adder, the steering's cosine product
(``u_steer.left_cosine[1]`` to ``u_steer.left_real_cosine[28]``, +25.2 ps,
with an AND2x6 driving 54 loads at 78 ps slew) and the instantaneous right
power (``u_stats.u_instant.sum_right[24]``, +25.7 ps).

Hold
====

The four hold paths are scan links. Path 3, revision A, ``func`` at FF::

    Startpoint: u_fft.g_lane[1].g_present.u_lane.cosine_plus_sine[11]$_DFF_P_
    Endpoint: u_fft.g_lane[1].g_present.u_lane.cosine_plus_sine[3]$_DFF_P_
         7   22.1158    0.0176    0.0122    0.1096 ^ u_fft.g_lane[1].g_present.u_lane.u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
                        0.0149    0.0004    0.1500 ^ u_fft.g_lane[1].g_present.u_lane.cosine_plus_sine[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         2    2.0585    0.0168    0.0270    0.1770 v u_fft.g_lane[1].g_present.u_lane.cosine_plus_sine[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0168    0.0002    0.1772 v u_fft.g_lane[1].g_present.u_lane.cosine_plus_sine[3]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
                        0.0174    0.0011    0.1736 ^ u_fft.g_lane[1].g_present.u_lane.cosine_plus_sine[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                                 -0.0197    0.1619   clock reconvergence pessimism
                                  0.0081    0.1700   library hold time
                                            0.0072   slack (MET)

Path 4, revision A, ``func`` at SS::

         5    3.2566    0.0214    0.0422    0.3022 v u_fft.g_lane[0].g_present.u_lane.multiplicand_imaginary[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
                        0.0214    0.0003    0.3025 v u_fft.g_lane[0].g_present.u_lane.multiplicand_imaginary[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.0207   slack (MET)

Path 5, revision B, ``func`` at FF::

                        0.0169    0.0011    0.1529 ^ u_steer.left_cosine[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         4    2.2412    0.0175    0.0278    0.1807 v u_steer.left_cosine[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0175    0.0002    0.1808 v u_steer.left_sine[6]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
                        0.0197    0.0020    0.1766 ^ u_steer.left_sine[6]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                                 -0.0184    0.1663   clock reconvergence pessimism
                                            0.0062   slack (MET)

Path 6, revision B, ``func`` at SS::

         4    3.9861    0.0231    0.0448    0.3053 v u_steer.right_sine[5]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
                        0.0232    0.0006    0.3059 v u_steer.right_imag_sine[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.0203   slack (MET)

=================================================  ========  ========  ========  ========
Part of the hold check (ps)                        3, A FF   4, A SS   5, B FF   6, B SS
=================================================  ========  ========  ========  ========
clock to QN                                        27.0      42.2      27.8      44.8
wire from QN to SI                                 0.2       0.3       0.1       0.6
capture clock later than launch, after CRPR        3.9       6.6       5.3       6.3
hold uncertainty                                   8.0       8.0       8.0       8.0
library hold time                                  8.1       7.1       8.4       10.8
slack                                              +7.2      +20.7     +6.2      +20.3
distance between the two flops                     1.5 um    1.7 um    2.5 um    7.5 um
=================================================  ========  ========  ========  ========

In each path the launching flop's QN drives the next flop's scan input
directly, with no cell between them, and the two flops stand a few microns
apart on neighbouring leaf buffers below one clock gate (the lane gates
in A, ``u_steer.u_gate`` in B), which CRPR treats as common. The margin is
the flop's own clock to QN against the 8 ps hold uncertainty, the hold time
and 4 to 7 ps of skew between the two leaves. At FF the clock to QN of the
SLVT launching flops drops to 27 or 28 ps while the uncertainty stays at
8 ps, so FF is the worse corner, by 13.5 ps in A and 14.1 ps in B. The case
analysis of ``scan_en`` in ``func`` leaves the SI checks timed, so the
``func`` figure is a scan link as well. These paths are held by a short scan
link with no delay cell, and by none of a port budget, a macro, the
cross-bin loop, a clock gate or a long wire. At FF, 53 scan links in A and 51
in B have less than 10 ps. The worst hold on a functional D pin is at the
link's input flops, whose ports have a minimum input delay of 0
(``fs_in_data[113]`` to ``u_link_in.capture_data[113]`` at +14.5 ps in A,
``fs_in_data[58]`` at +13.5 ps in B).

Shift mode setup
================

Path 7, ``ref_tick`` to the first flop of its synchronizer, A then B::

         1    5.5922    0.0247    0.0229    0.0270 ^ input6320/Y (BUFx3_ASAP7_75t_SL)
                        0.0259    0.0030    0.0300 ^ u_jobctl.u_tick_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                 -0.0363    0.8517   library setup time
                                            0.8218   slack (MET)

         1    9.2893    0.0774    0.0526    0.0553 ^ input6840/Y (BUFx2_ASAP7_75t_R)
                        0.0795    0.0072    0.0625 ^ u_jobctl.u_tick_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                 -0.0450    0.8430   library setup time
                                            0.7805   slack (MET)

Both constraint files bound ``rst_n`` and ``ref_tick`` to 888 ps, without
clock latency, so this path has the same slack in ``func`` and ``shift``.
The pin is on the south edge at x = 77.9 um and its input buffer beside it,
while the synchronizer's first flop is placed about 50 um further west, near
job control (x = 25.8 um in A, 27.6 um in B). In A an SLVT BUFx3 drives
that wire (50 um from buffer to flop, counted along x and y) in 22.9 ps with
a 26 ps slew at the flop. In B an RVT BUFx2 drives 9.3 fF over 59 um in
52.6 ps, the slew at the flop reaches 80 ps and the flop's setup time rises
from 36.3 to 45.0 ps. So the asynchronous max delay holds the path, and the
long wire and the weaker buffer make B's slack 41 ps less than A's. Against
a bound of 888 ps neither matters.

Path 8, the worst path of group ``clk`` in ``shift``, revision A::

    Startpoint: job_done_ready (input port clocked by clk)
    Endpoint: u_jobctl.job_done_stamp[1]$_DFFE_PP_
                                  2.5000    2.7944 v input external delay
        20   12.9694    0.0557    0.0424    2.9742 v rebuffer3721/Y (BUFx2_ASAP7_75t_SL)
         1    0.5886    0.0231    0.0772    3.0513 v _146571_/Y (OA332x1_ASAP7_75t_R)
                        0.0152    0.0000    3.0668 ^ u_jobctl.job_done_stamp[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                            2.1319   slack (MET)

The shift constraints put every port at half the 5 ns period, so the port
budget (2,500 ps of input delay on ``job_done_ready``) holds this path. The
272 ps inside A (289 ps in B, to ``job_done_stamp[21]``) carry the ready to
the load logic of the done register, through a buffer of fanout 20 (A) or two
inverters of fanout 17 (B) and an OA332 (A) or AO332 (B) before the flop.
The shift figures of the release record (+821.8 and +780.5 ps), which the
README gives as met, are therefore path 7's asynchronous bound, and the
shift clock's own worst path has more than 2.1 ns to spare.

Revisions A1 and B1
===================

A1's and B1's worst paths are the same paths as A's and B's, through the
same cells, in every row of the first table. Where their report lines differ
from the base, a net's load differs (by at most 0.15 fF on these paths) or
sign-off picked another reference register for the input delays. The one
slack that moves by more than 0.01 ps is B1's group ``clk`` in ``shift``,
+2111.4 against +2110.7 ps in B. B1's input delays refer to
``u_stats.u_instant.sum_left[10]`` instead of ``u_stats.left_stage[7][63]``,
whose clock the report shows 0.4 ps earlier, and ``clkbuf_4_0__f_clk`` on
the capture side carries 0.14 fF more. We did not trace which rerouted net
adds that load.

If the clock had to rise
========================

Single-cycle products and sums would bind first, as a family rather than as
one path: 22 endpoint buses of A lie within 13.1 ps of the worst and ten of B
within 4.7 ps (``sta.tsv`` at SS), all of them products, sums or encoders
except the link's input flops, and they come ahead of the loop registers
(+48.8 and +46.6 ps, from ``u_stats.bin_setting[0]``) and of any macro
(+152.9 and +142.5 ps). The stages after them have time to spare (every path
into ``u_stats.u_instant.cross_real`` has at least 170.1 ps in A, and every
path into ``u_ola.audio_word`` and ``u_ola.beat_data``, which take the sum
next, at least 157.1 ps in B), so the next step would be to move each final
carry-propagate adder into the following stage or give it a faster structure
than the ripple chains of paths 1 and 2, with useful skew on those registers
as a smaller step that leaves the RTL alone.

Not determined
==============

* The reports list driver pins only, so each stage's delay holds the wire
  before it and only the last hop into the endpoint stands alone. We judged
  wires from the cells' positions in the final DEF, not from the parasitics.
* The split of path 1's 21.0 ps of clock loss into derate and real skew is
  our estimate from the 5% derates, not a report figure.
* Sign-off keeps only the worst path into each endpoint, and for the loop
  registers it starts at ``bin_setting``, so the loop's own register to
  register slack on these layouts was not read.
* Paths through the macros rest on typical-only views with a 10% derate, so
  their slacks are estimates.
* The TT reports were not used for this record.
