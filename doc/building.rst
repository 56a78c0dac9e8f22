====================
Building and testing
====================

Every command of the project, run from the repository's root. The README
names the main ones. Build results go to ``build/``, which should be a link
to a folder outside the checkout, so that a fresh clone starts empty.

Commands
========

``make test``
    model tests and the unit testbenches
``make place``
    synthesis to detailed placement (run ``main`` by default, ``RUN=name`` for
    another)
``make finish``
    the whole flow of revision A to the routed database, DEF and GDS
``make revb``
    builds the revision B tree in ``build/revb/src`` from the patches in
    ``eco/``; ``make -C build/revb/src finish RUN=revb`` routes it
``make reva1``, ``make revb1``
    builds the trees of the metal-fix revisions A1 and B1 in
    ``build/reva1/src`` and ``build/revb1/src`` from the release 1.2 patches;
    ``make fix-test`` runs their model and unit tests
``make -C build/reva1/src metal-fix RUN=reva1 FIX_BASE=../../flow/main``
    the change list and the metal-only stage on revision A's routed database
    (B1: ``FIX_BASE=../../revb/src/build/flow/revb``)
``make views``
    hand-off views of all four revisions in ``build/views/revision_a``,
    ``revision_b``, ``revision_a1`` and ``revision_b1``
``make signoff``
    A and B to GDS, their metal fixes A1 and B1, the views, a whole sign-off
    run of each, and the own checks on each final layout, ending with a
    summary of every verdict and of each step's peak memory; a step starts
    only while its measured peak fits beside those going (``flow/memory.py``)
``make memory-selftest``
    the memory rule on this machine's ``/proc/meminfo`` and on smaller and
    unreadable figures
``make trial-top``
    after ``make signoff``: the trial tops of A1 and B1 in their trees, their
    own checks, self-tests and picture, a whole sign-off run of each, the flat
    port comparison and the buffer table with their self-tests, under the same
    memory rule
``make scan-check``, ``xprop-check``, ``targets-check``, ``pins-check``, ``views-check``
    the project's own checks beside sign-off, one at a time
``make check``, ``abstract-check``, ``abstract-selftest``
    floorplan check with the spare clusters; the abstract against its GDS, and
    that check on two spoiled abstracts
``make ir-split``
    the static drop of a final layout split by layer, with a sign-off run's
    instance power
``make tags``
    the release tags of ``runs/releases.csv``
``bash .ci/run``
    what CI runs on every landing

Tools
=====

The project needs the ASAP7 kit of OpenROAD-flow-scripts under
``$FLOW_HOME``, OpenROAD, Yosys, KLayout, ImageMagick (pictures only),
Verilator, Python 3 with pytest and NumPy, the synthesis, layout, simulation
and equivalence tools named in Tools of the flow (``tools/README.rst``), and
the sign-off command ``signoff``, whose verdict is the project's sign-off.
