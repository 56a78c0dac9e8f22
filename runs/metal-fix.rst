================================================
Metal fix of the completion stamp (A1 and B1)
================================================

Release 1.2 lengthens the completion stamp's unit from 64 to 256 cycles by a
metal-only change of release 1.1's routed layouts: revision A1 from A's and
B1 from B's. This record covers the failing test that came first, the change
list, the metal-fix stage and what changed on the way. The release run is in
Release 1.2 from a clean clone.

The fault and its test
======================

The stamp's cycle field is the 22-bit cycle counter divided by 64, and the
counter saturates 4,194,303 cycles (3.73 ms) after the tick. A 48 kHz hop
lasts 5.33 ms, so every job that finishes in its last 30% reads 0xFFFF. The
specification of release 1.1 says the same as its RTL, so neither the bench
nor the model saw it. The new job control unit test (release 1.2 patch) runs
one 32 kHz hop of 9,000,000 cycles and then 16.8 M cycles past a tick. Run on
a scratch copy of release 1.1's RTL, it failed as expected:

.. code-block:: text

   ERROR report 0f 10 0002ffff, expected 03e0002419c at cycle 4374242
   ERROR report 0e 10 0003ffff, expected 03a0003ffe3 at cycle 25844247
   FAIL jobctl: 3033 errors

and the configuration test failed on the capability word (``...12a``,
expected ``...32a``). Release 1.1 meets its own specification, so the fault
is listed as an erratum of the 1.1 revisions in the interface and the README,
not as an open item. The patch, its other runs and the trees are described in
the ECO notes (``eco/README.rst``, section Release 1.2: completion stamp).

Change list
===========

``eco/change_list.py`` reads the base layout's routed netlist, its DEF and its
chain file, and finds by query the counter's flops, the net of its clear
(reset or tick edge), the loads of bit 0 and the read-back decode of the
capability address. ``eco/check_change.py`` then applies the list to the
netlist in memory and compares the changed logic with the RTL: every value of
the counter, prescaler, reset and tick inputs (134 M patterns), 3,000 random
cycles, and bit 9 of the read-back word at all 65,536 addresses. Ten wrong
lists (a carry pin on the wrong net, the clear left off the prescaler, the
decode taken from a wrong net, a scan link on the wrong net and others) each
failed it.

The first list used seven gates. It took the enable as a NAND2 of the two
prescale bits from the flops' hold inverters. On revision B the metal-fix
stage then read -7.0 ps of setup at the slow corner, from ``spare_01_flop``
through its hold inverter (INVx1 with three loads, 76.8 ps), the NAND2 in the
other cluster 25 um away and the OR into the carry chain, to
``u_jobctl.cycle_count[20]``. The enable became an OR of both flops' QN, an
AO22 placed with the counter logic that reads it, which removed the inverter
from the path.

That put revision A's worst path on the same logic, at +10.8 ps. There the
flop's QN (fanout 5, 9.3 fF, 147 ps) also drove the 38.5 um scan wire to the
next element of its chain. The list now gives a scan insertion that adds more
than 10 um of wire its cluster's buffer, which takes the scan wire off QN.

=====================================  ===============  ===============
Worst slack at the stage, SS setup /   A1               B1
FF hold (ps)
=====================================  ===============  ===============
base layout (release 1.1)              +24.1 / +7.5     +17.0 / +6.5
first list (NAND2 of the hold          +24.1 / +7.5     -7.0 / +6.5
inverters' outputs)
enable as OR of both QN                +10.8 / +7.5     +17.0 / +6.5
and a buffer on the long scan wire     +24.1 / +7.5     +17.0 / +6.5
=====================================  ===============  ===============

The final lists use eight gates and two flops in each revision: two NOR2 and
an XOR2 for the prescaler's next state, an AO22 as the OR of the enable, an
AO22 as the OR that gates bit 0's carry and saturation loads (three pins), an
XOR2 where bit 0 enters its own next state (one pin), one gate for bit 9 of
the read-back word and a buffer on the long scan wire. In A1 the
capability decode exists as a net that is high at 0x0100, so bit 9 takes an
AO22 as an OR. In B1 only its complement exists and bit 9's old input is
driven by an inverter, so a NAND2 of the two inverted terms does the OR. The
clusters used and the chains each flop joined are in the integration notes
(section Metal fix of release 1.2).

Metal-fix stage
===============

``eco/metal_fix.tcl`` opens the base layout's routed database, checks every
line of the list against it (the old net of each pin, one driver on every
net), moves the pins between ``global_route -start_incremental`` and
``-end_incremental``, destroys the wires of each changed net and routes them
again with ``detailed_route``. The fill stays and the router worked around
it. The stage then stops on any rule violation in the whole design
(``detailed_route -check_only``), a wiring fault, or a cell that was added,
removed, moved or changed.

===========================================  =============  =============
Figure (stage logs and reports)              A1             B1
===========================================  =============  =============
pins moved                                   40             38
nets routed again (new)                      21 (8)         22 (8)
other nets whose wires changed               0              0
cells added, removed or moved                0              0
router violations (last iteration)           0              0
stage time, 6 threads, GDS merge aside       about 20 s     about 20 s
===========================================  =============  =============

The rerouted nets were timed on their global routes before the detailed
route (``9_fix_global.rpt``) and again on extracted wires
(``9_fix_routed.rpt``). The nets that carry the enable read, at SS setup and
FF hold:

=========================  ========  ==============  ========  ==============
Net                        A1 wire   A1 slack (ps)   B1 wire   B1 slack (ps)
                           (um)      SS / FF         (um)      SS / FF
=========================  ========  ==============  ========  ==============
global route
``eco_prescale_full_n``    29.1      +19.9 / +85.3   29.1      +26.0 / +78.9
``eco_count_bit0_gated_n`` 22.8      +19.9 / +89.7   18.2      +26.0 / +82.9
``eco_count_bit0_select``  8.0       +499.8 / +73.4  13.1      +502.6 / +71.3
``eco_capability_bit9``    9.1       +59.8 / +87.7   18.8      +95.2 / +99.0
extracted
``eco_prescale_full_n``    26.0      +36.7 / +83.8   26.0      +32.4 / +77.5
``eco_count_bit0_gated_n`` 21.0      +36.7 / +85.1   16.2      +32.4 / +82.1
``eco_count_bit0_select``  6.5       +512.0 / +70.2  11.9      +510.8 / +70.2
``eco_capability_bit9``    8.9       +68.7 / +86.1   16.2      +88.0 / +100.7
=========================  ========  ==============  ========  ==============

The least hold slack of any rerouted net was on a scan link: +19.1 ps
(A1, ``_000473_``) and +21.9 ps (B1, ``_011028_``) at FF.

Own checks on the final layouts
===============================

With the patched scan and floorplan checks, run from each tree with the
stage's chain file and change list, both revisions passed: scan shift through
16 chains (chains 0 and 1 with 957 flops), the four-state reset (196 edges),
the floorplan check (184 items, the spare cells of the change list accepted
where it puts them), SLVT 7.9% and 8.3%, aspect 1.388, and the signal and
supply pins equal to revision A's.

The mask comparison (``eco/compare_masks.py``, every layer and datatype of
the flattened top cell) found A1's GDS differing from A's on M2 to M7 and V1
to V6 only, with M1's geometry unchanged (seven more shapes that cover the
same area), and every front-end layer, implant and threshold voltage layer,
M8, M9 and their vias unchanged.
