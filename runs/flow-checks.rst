=====================================
Flow checks on bad input
=====================================

The flow to placement, which CI runs on every landing, must stop on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
and an unconnected supply. Each was planted once in a scratch copy of the
repository, and ``make place`` stopped each time with a non-zero exit.

A false path to a port that does not exist (``job_done_flag``) stopped
synthesis, which runs under a run record that fails on a dropped command::

    Warning: [SDC-002] constraints/func.sdc:28: get_ports: nothing is named job_done_flag
    Warning: [SDC-002] constraints/func.sdc:28: set_false_path: -to names nothing, so the command is dropped
    make: *** [tools/tools.mk:10: build/flow/demo/1_synth.v] Error 1

``job_done_valid`` taken out of the job-control output delays stopped the
placement stage at its timing report::

    [ERROR STA-9761] 1 output(s) have no delay, first job_done_valid.

``u_fft.u_ws3`` placed MX stopped the floorplan stage at its macro check::

    Error: stage.tcl, 13 u_fft.u_ws3.u_macro is placed MX; macros stand R0 or MY only

A ground connection rule that matches no pin stopped the grid stage::

    [ERROR ODB-9750] Global connections join no pin to net VSS.

==============================  ===================  ==========================
Fault planted                   Stage that stopped   By
==============================  ===================  ==========================
constraint matching nothing     synthesis            SDC-002 under run record
output without a delay          placement            STA-9761 under --no-guess
macro placed MX                 floorplan            flow/floorplan.tcl
no ground connection            grid                 ODB-9750 under --no-guess
==============================  ===================  ==========================

The faults were planted by hand in copies outside the repository and are
not kept as tests. A constraint that matches nothing but is only read by
the layout stages (not by synthesis) was not tried; those stages read the
same file, so synthesis meets it first. The unconstrained-endpoint filter in
``flow/place.tcl``, which lets only the synchronizers' first stages pass,
was not given an inner endpoint without a clock, and the macro overlap and
outside-the-core checks were not given a bad macro.
