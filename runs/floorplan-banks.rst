=====================================================
Register-file banks and pin access (runs r1a to r1e)
=====================================================

The first layout (r1a) followed the plan's columns: two working-set banks on
each side of the lane channel, and the spectrum-store banks on each side of
the statistics channel, with the east working-set column and the west
spectrum-store column standing back to back. Placement and the clock tree
met timing, but global routing ended with overflow, its tightest area at
109% of what detailed routing can fill at (103.7, 28.5) um, and the router
left 1,420 violations after five rounds, all on M4 to M6 along that
back-to-back pair (596 metal spacing, 261 end-of-line keep-out, 230
end-of-line spacing and 173 shorts). The router's lines are in Tools of the
flow, section Log excerpts.

The specification's Memories section gives both register-file sets to the
transform engine, which swaps their roles every job, so every bank is read and
written by the lanes and none by the statistics unit. The lanes' wires to the
spectrum-store banks crossed the pair on M6. We moved all eight banks into two
columns of four around the lane channel (r1b), with the context and bin
statistics memories in one column beside the statistics channel. The overflow
fell from 505 to 92, but 1,358 violations stayed, now all at x = 103.5 um, the
pin edge of the east bank column.

The fakeregfile pins are 24 nm wide and 0.16 um apart on M4. In r1b an M5
track ran down the middle of the east column's pins, and the router dropped
every pin's via from that one track; the west column, whose nearest track
passed just outside its pins, was clean. With the pin edges midway between
two tracks (r1c) 27 violations were left, shorts between pin wires and the
macros' own M4 supply stripes. With every pin edge 18 nm inside the nearest
M5 track outside it, as on the clean west column, two were left (r1d), both
where the lowest pin of a fakeram_256x64 sat 48 nm above the one stacked
under it. A gap of 0.48 um (ten M4 tracks) between stacked macros closed the
route (r1e), and the same scripts gave the main run.

=====  ===============================================  ========  ==========  =========  ===========
Run    Floorplan                                        Overflow  Violations  WNS (ps)   Hold (ps)
=====  ===============================================  ========  ==========  =========  ===========
r1a    plan's columns, banks back to back               505       1,420       +20.5      +5.1
r1b    eight banks around the lane channel              92        1,358       +24.1      +5.7
r1c    pin edges midway between M5 tracks               19        27          +25.8      +5.6
r1d    pin edges 18 nm inside an M5 track               37        2           not kept   not kept
r1e    and 0.48 um between stacked macros               45        0           +26.1      +5.3
main   the same scripts                                 48        0           +22.0      +6.6
=====  ===============================================  ========  ==========  =========  ===========

Overflow is the global router's count of tracks over capacity, violations
are the detailed router's, and WNS and hold are the flow's own estimates
after the clock tree (setup at the slow corner, hold at the fast one, placed
wires). The RTL moved on between runs, so the cell counts differ by a few
hundred. The congestion maps were not kept, and the 18 nm clearance was
tried on this design alone.
