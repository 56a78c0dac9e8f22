==========================================
Placed timing and the longest paths (main)
==========================================

The placement stage times the functional mode at the slow corner with the
scan flops in, the RTL's clock gates, 5% derates (10% on the macros), 25 ps
of setup uncertainty and ideal clocks, on wires estimated from placement.
Straight after global placement, scan stitching and design repair, before
any timing repair, the worst paths were (run r2, the main run's scripts)::

    u_steer.gain_center[4]$_DFF_P_/D          820.8  923.1  -102.4 (VIOLATED)
    u_stats.u_instant.sum_imag[24]$_DFF_P_/D  822.0  877.8   -55.8 (VIOLATED)
    u_stats.u_instant.sum_real[17]$_DFF_P_/D  821.8  877.3   -55.4 (VIOLATED)
    u_stats.u_instant.sum_imag[25]$_DFF_P_/D  822.3  876.8   -54.5 (VIOLATED)

Setup repair in the same stage then closed every path, and the clock tree,
routing and sign-off kept them closed. Sign-off's timing group passed on the
main run's routed layout, with 24.7 ps of setup and 6.7 ps of hold slack::

    figures: period_ns=0.888 setup_slack_ns=0.02467 hold_slack_ns=0.006682 timed_endpoints=63580

The cross-bin recursion of the statistics unit must close with 60 ps to spare
so that revision B's restart multiplexer fits. After placement and repair it
does not (slow corner, loop from each result register to itself)::

    u_stats.u_bins_imag.result[63]$_SDFF_PP0_/D  826.46  809.09  17.37 (MET)
    u_stats.u_bins_real.result[55]$_SDFF_PP0_/D  826.29  770.35  55.94 (MET)

============================================  =============  ============  =============
Figure (slow corner, functional mode)         Before repair  After repair  Target
============================================  =============  ============  =============
WNS after placement                           -102.4 ps      +11.1 ps      -44 ps or better
TNS after placement                           -2,124.6 ps    0             
Cross-bin loop, imaginary cross-power         not read       +17.4 ps      +60 ps
Cross-bin loop, real cross-power              not read       +55.9 ps      +60 ps
Sign-off setup slack, routed                                 +24.7 ps      0 or better
Sign-off hold slack, routed                                  +6.7 ps       0 or better
============================================  =============  ============  =============

For the RTL: the steering unit's center gain (``u_steer.gain_center``), the
statistics unit's instantaneous sums (``u_stats.u_instant.sum_real`` and
``sum_imag``) and the imaginary cross-bin loop (``u_stats.u_bins_imag``)
need another pipeline stage or a shorter cone; the last one is short of its
margin even after repair. The link's output path
(``u_link_out.slot_read`` to ``fs_out_data``), which synthesis estimated
110 ps short, closed after placement with the port buffers that the flow adds.

The loop slack was read on placed wires only, and the before-repair figures
come from the stage's own report at twenty endpoints, not from a full path
listing. After routing the imaginary loop has 57.6 ps in revision A and
117.6 ps in revision B, with the restart multiplexer in (run record Cross-bin
loop after routing).
