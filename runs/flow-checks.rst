=====================================
Flow checks on bad input
=====================================

The flow to placement, which CI runs on every landing, must stop on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
and an unconnected supply. Each was planted once in a scratch copy of the
repository, and ``make place`` stopped each time with a non-zero exit.

A false path to a port that does not exist (``job_done_flag``) stopped
synthesis, which runs under a run record that fails on a dropped command: the
command named nothing and was dropped, and make stopped at ``1_synth.v``.
``job_done_valid`` taken out of the job-control output delays stopped the
placement stage at its timing report, which found one output without a delay.
``u_fft.u_ws3`` placed MX stopped the floorplan stage at its macro check, and
a ground connection rule that matches no pin stopped the grid stage. The
tools' own lines for each are in Tools of the flow, section Log excerpts.

==============================  ===================  ==========================
Fault planted                   Stage that stopped   By
==============================  ===================  ==========================
constraint matching nothing     synthesis            dropped command, run record
output without a delay          placement            timing report, strict stage
macro placed MX                 floorplan            flow/floorplan.tcl
no ground connection            grid                 global connection, strict stage
==============================  ===================  ==========================

The faults were planted by hand in copies outside the repository and are
not kept as tests. A constraint that matches nothing but is only read by
the layout stages (not by synthesis) was not tried; those stages read the
same file, so synthesis meets it first. The unconstrained-endpoint filter in
``flow/place.tcl``, which lets only the synchronizers' first stages pass,
was not given an inner endpoint without a clock, and the macro overlap and
outside-the-core checks were not given a bad macro.
