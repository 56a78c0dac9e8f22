==============================================
Revision B in revision A's outline (run revb)
==============================================

Revision B is built by ``make revb``, which copies the frozen tree to
``build/revb/src`` and applies the patches in ``eco/``. The flow then ran
unchanged in that tree (``make finish RUN=revb THREADS=4``). The floorplan
script keeps the outline frozen at RTL freeze, so the core, the macro places
and the pin script's output came out identical to revision A's main run, and
``make pins-check`` found all 354 pins equal in name, direction, layer, shape
and position.

The transient detector, fast attack, cross-bin restart and surround floor add
49 registers and about 20 um2 of scan cells, so the utilization of the scan
netlist rose only from 48.97% to 49.04%, not to the 53% that the requirements
expected from the final revision. The restart multiplexer sits after the loop
adder, and the loop closed: no path of the loop is among the worst twenty after
routing, and the whole design signs off with more setup slack than revision A.

=================================  ==============  ==============
Figure                             Revision A      Revision B
=================================  ==============  ==============
Logic cells after synthesis        90,947          90,663
Registers                          15,298          15,347
Scan netlist utilization           48.97%          49.04%
WNS after placement, SS            +11.1 ps        +9.5 ps
Global route overflow              48              41
Router violations                  0               0
Sign-off setup slack               +24.7 ps        +35.8 ps
Sign-off hold slack                +6.7 ps         +5.0 ps
Static IR drop                     2.69%           2.67%
Power, workload                    156.3 mW        157.1 mW
Pair-hop cycles                    5,295           5,295
=================================  ==============  ==============

The first six rows come from the stage logs of the main run (revision A) and
the revb run (revision B): synthesis, the floorplan check and the placement
and routing stages. The last five come from the whole sign-off runs, revision
A's recorded one (run record Sign-off of revision A) and revision B's second
run below.

The first whole sign-off of revision B (from ``build/revb/src``, with
``-D revision=b``) passed 28 checks, ``frozen`` among them (ports, pins, pin
order and outline unchanged against revision A's final DEF), and failed only
``record``, because ``runs/signoff.csv`` had no row for ``upmixer-b`` yet::

    error run: runs/signoff.csv has no row for upmixer-b: run once with --record, and commit it
    SIGNOFF FAIL upmixer-b (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` reads N/A in the revision B tree, which has no locked folder beside
it. The limits file there is the same locked copy that revision A's run
compares.

Hand-off views of revision B were written in the same tree with ``make views
RUN=revb``: abstract LEF, Liberty at the slow, typical and fast corners (each
in a session of its own), netlist, SPEF, SDC and GDS, in
``build/flow/revb/views`` of the revision B tree. Revision A's are in
``build/flow/main/views``.

A second whole run with ``--record`` then wrote revision B's row of
``runs/signoff.csv`` and passed every check::

    SIGNOFF PASS upmixer-b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: bench_pair_hop_cycles=5295 synth_cells=90975 cell_area_um2=14712 power_mw=157.13
             setup_slack_ns=0.035839 hold_slack_ns=0.005031 timed_endpoints=63778

The project's own checks passed on the same layout: the scan shift through
all 16 chains of the final netlist, the four-state reset check of the RTL and
the placed netlist, SLVT share (17.9%), aspect (1.388) and the pin comparison
against revision A.
