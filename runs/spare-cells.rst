=======================================
Spare cells in the base layers (spares)
=======================================

Release 1.1 puts 41 clusters of spare cells into each revision's base
layers, for metal-only changes after tapeout. ``flow/spares.tcl`` places them
at the floorplan, before the standard cells, and the integration notes
(section Spare cells) list them. This record covers the first database that
held them, run ``spares`` of revision A, made with 4 threads from the
floorplan to the clock tree, and what the final runs showed.

Placement of the clusters
=========================

The script cuts the rows at the macros' halos, joins the pieces into seven
channels and gives each channel the fewest columns and rows of clusters that
reach every free site within 19.5 um of a cluster's centre, which leaves
0.5 um for legalization under the 20 um reach. The plan expected about 36 to
40 clusters; at that reach the channels need 41. The stage stops when a free
site lies more than 20 um from a cluster.

======================================  =======================
Figure (run ``spares``)                 Value
======================================  =======================
clusters, cells                         41, 656
spare cell area                         69.3 um2, 0.50% of the scan netlist
farthest free site from a cluster       19.24 um (floorplan)
farthest register from a cluster        18.69 um (after placement)
utilization, spares aside and with      48.97%, 49.22%
======================================  =======================

The timing setup on that database
=================================

Each spare flop is a sink of the register tree and holds its own value, and
every logic input is tied low, so nothing is unclocked or unconstrained:

* ``check_setup`` in the placement stage listed only the two synchronizer
  first stages, as in every earlier run, and the stage's own check found no
  other unconstrained endpoint. Placed setup slack was +12.4 ps with no
  negative slack.
* ``signoff run --early`` on the placed DEF passed ``constrained`` (19 of 19
  items, no unclocked register and no unconstrained endpoint in either mode).
* After the clock tree every spare flop hung on a leaf net of the register
  tree, unresized and still fixed. 32 share their leaf with design
  registers, and nine (clusters 17 to 24 in the sparse south-east floor, and
  31) have leaves of their own or shared only with spares. Hold on the flop's
  own loop was at least 26 ps at FF. Setup +24.3 ps, hold +5.7 ps.
* ``make equiv`` (the placed, scan-stitched netlist against the RTL) ended
  EQUIVALENT with no setting added, so the equivalence check accepts the
  registers that exist only in the netlist.
* Sign-off's ``structure``, ``equiv`` and ``rtl`` checks, run on that placed
  netlist from a scratch configuration, passed with no ``[[allow]]`` entry.
  ``rtl`` compared the 15,298 design registers and accepted the spare flops.

``make check``, ``make scan-check`` (15,298 flops in 16 chains, the 41 spare
flops reported and left out) and ``make xprop-check`` passed. The four-state
reset check reads only ports, so the spare flops, which have no reset, never
enter it.

Checks on the spares
====================

The floorplan check (``make check``, in CI) holds the exact count of 41, the
16 fixed cells of each cluster, a driver on every spare input, the flop's
hold loop on ``clk`` and ``scan_en`` (traced through buffers), no spare cell
on a macro, and every register within 20 um of a cluster's centre. On a
placed DEF with cluster 04 removed (``make verif-selftest``) it failed with
``FAIL 40 spare clusters (41)`` and 134 registers beyond 20 um, the farthest
28.49 um away.

The same checks passed on both revisions' final layouts in the block
sign-off driver, and the spare clusters sit at the same places in both
(farthest register 18.69 um in A and 18.75 um in B).

Not checked
===========

No metal-only change has been made with the spares, so the procedure in the
integration notes is untried. A spare flop brought into use is in no scan
chain, so the shift test does not cover it.
