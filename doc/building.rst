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
    ``eco/``; ``make -C build/revb/src finish RUN=revb`` routes it, and
    ``make revb-test`` runs its model tests and its statistics, steering and
    configuration unit tests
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
    only while its measured peak fits beside those going (``flow/memory.py``).
    ``SIGNOFF_REVISIONS=b,b1`` keeps the sign-off runs and own checks to the
    revisions named, and the verdict is then partial
``make memory-selftest``
    the memory rule on this machine's ``/proc/meminfo`` and on smaller and
    unreadable figures
``make trial-top``
    after ``make signoff``: the trial tops of A1 and B1 in their trees, their
    own checks, self-tests and picture, a whole sign-off run of each, the flat
    port comparison and the buffer table with their self-tests, under the same
    memory rule. ``TRIAL_REVISIONS=b1`` builds one trial top, without the port
    comparison's self-test, which spoils A1's view, and the verdict is then
    partial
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

Pictures
========

``make picture`` draws the two pictures of revision A from run ``main``:
``doc/floorplan.png``, the README's picture, and ``doc/layout.png``, the
routed layout. The committed pictures show release 1.1's layout (commit
6c898c8), which releases 1.2 and 1.3 rebuilt byte for byte. The floorplan shows revision A after placement, with the
routing hidden: the frame store and window memory at the west edge, the
eight register files in two columns around the lane channel, the context and
bin statistics memories beside the statistics and steering channel, and the
tail memory at the east edge. The link pins run along the north edge, the
job pins along the west edge and the clock, reset, tick and scan pins along
the south edge. ``make trial-top-picture`` draws ``doc/trialtop.png`` in a
metal-fix tree (run record Trial top, section Release 1.3).

Repository
==========

``doc/``
    specification, interface, integration notes, design review, pictures
``rtl/``
    SystemVerilog RTL, one module per file, and the macros' simulation models
``model/``
    bit-exact reference model, schedule model, case generator
``tb/``, ``tests/``
    top-level testbench, generated cases, unit testbenches, own checks
``constraints/``
    SDC for the functional and scan shift modes
``flow/``
    floorplan, grid, scan, placement, clock tree, routing, finish, ECO, views
    and sign-off driver
``tools/``
    everything that names the synthesis, layout, simulation and equivalence
    tools
``signoff/``
    sign-off configuration and locked limits
``views/``
    committed abstracts, timing views and constraints of all four revisions
``eco/``
    revision B as patches on the frozen revision A, and release 1.2's metal
    fix (patches, change list, metal-only stage, mask comparison)
``runs/``
    run table, release points and run records
