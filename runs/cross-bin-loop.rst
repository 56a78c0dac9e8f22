==================================================
Cross-bin loop after routing (main and revb)
==================================================

The cross-bin recursion closes in one cycle, and revision A was to leave
60 ps of that cycle for revision B's restart multiplexer. After placement the
imaginary loop (``u_stats.u_bins_imag``) had 17.4 ps, so the item stayed
open while revision B was built (run record Placed timing and the longest
paths). With both revisions routed and signed off, we timed the loop again on
each final layout.

Sign-off lists only the worst path into each endpoint, and for the loop
registers that path starts at ``u_stats.bin_setting[0]`` (the local copy of
the cross-bin shift), not in the loop. So we ran ``flow/clock_report.tcl``,
which ``make clock-report`` runs, on each revision's final database. At the
slow corner it times the functional mode with ``constraints/func.sdc`` and
propagated clocks, and reports for each of the four loops the worst path
from a loop register to a loop register, then the worst path into the loop
registers from anywhere. We read each layout twice, once with the SPEF of the
finish stage (``8_finish.spef``) and once with the SPEF that the whole
sign-off run extracted (``build/flow/main/signoff/parasitics/SS.spef`` and
``build/revb/signoff_record/parasitics/SS.spef``). The second gives
sign-off's own slack at the loop endpoints within 0.3 ps (43.6 against
43.61 ps at ``u_bins_imag.result[55]`` in revision A, 83.5 against 83.75 ps
at ``result[63]`` in revision B), so its figures are the ones of record. The
finish stage's SPEF gives about 5 to 9 ps less on every loop.

Revision B's worst imaginary loop path, with the sign-off parasitics::

    Startpoint: u_stats.u_bins_imag.result[6]$_SDFF_PP0_
    Endpoint: u_stats.u_bins_imag.result[63]$_SDFF_PP0_
                   24.4    0.5  292.3 ^ u_stats.u_bins_imag.result[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        1    1.0   22.5   20.6  963.9 ^ _173020_/Y (XNOR2x1_ASAP7_75t_SL)
        1    0.5   34.4    9.9  973.8 v _173021_/Y (OAI22x1_ASAP7_75t_SL)
        1    0.7   11.5   37.4 1011.2 v hold11812/Y (BUFx2_ASAP7_75t_R)
                   11.5    0.1 1011.3 v u_stats.u_bins_imag.result[63]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)
                          34.6 1148.7   clock reconvergence pessimism
                                117.6   slack (MET)

The restart multiplexer is the ``OAI22x1`` right before the loop register.
Its select comes from the register ``u_stats.transient[7]``, whose own path
to the same input has 361 ps to spare (finish stage's SPEF, read once by
hand). Revision A's worst imaginary loop path runs from ``result[12]`` to
``result[55]`` and ends in the ``NOR2x1`` of the register's clear::

        1    1.0   13.7   34.6 1047.9 v _172398_/Y (XOR2x2_ASAP7_75t_L)
        1    0.6   25.2   11.1 1059.0 ^ _172399_/Y (NOR2x1_ASAP7_75t_L)
                   25.2    0.0 1059.0 ^ u_stats.u_bins_imag.result[55]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                 57.6   slack (MET)

Revision B's loop is faster in spite of the extra gate, and its cells are
mostly SLVT. From the clock pin of the launching register to the loop input
it takes 719 ps through 24 cells after the register, 21 of them SLVT, against
772 ps through 20 cells, 6 of them SLVT, in revision A.

============================================  ================  =============  =============
Slow corner, functional mode (ps)             Placement (main)  Routed, main   Routed, revb
============================================  ================  =============  =============
imaginary loop, register to register          +17.4             +57.6          +117.6
real loop, register to register               +55.9             +89.5          +98.9
left loop, register to register               not read          +73.6          +95.2
right loop, register to register              not read          +60.5          +114.5
into the loop registers from ``bin_setting``  not read          +33.7 (real)   +64.2 (real)
imaginary loop with the finish stage's SPEF                     +51.2          +111.4
whole design, sign-off setup slack                              +24.7          +35.8
============================================  ================  =============  =============

The loop meets timing in both revisions, and in revision B with the restart
multiplexer in its path, so the open item ``cross_bin_slack`` is closed.
Revision A's imaginary loop still has less than the 60 ps that the plan kept
(57.6 ps routed). That margin was only there to fit the multiplexer, which
now fits with 117.6 ps to spare.

The worst path into every loop register starts at ``u_stats.bin_setting``,
a copy of the cross-bin shift register, which holds still while a job runs.
It has no exception and is timed as a full cycle, and it meets with 33.7 ps
in revision A (real loop) and 64.2 ps in revision B.

We did not read the loop paths for hold, at the typical and fast corners or
in mode ``shift``. Sign-off timed every endpoint there, the loop registers
among them, and passed. The sessions were started by hand with the settings
of the flow's layout stages (strict mode, four threads), one corner each.
``make clock-report`` later ran the same script through make on revision A's
final layout with the finish stage's SPEF, and gave register and macro
latencies within 3.1 ps of the figures of record, which use sign-off's
parasitics. We did not trace where the finish stage's SPEF
and sign-off's extraction differ.
