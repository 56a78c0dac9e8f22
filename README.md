# upmixer

The upmixer is the stereo-to-5.0 spectral upmixer of a 32-input broadcast frame
synchronizer. One instance serves all 256 stereo pairs at up to 96 kHz: for
each pair and hop it takes a 512-sample stereo frame with the pair's context
from the frame-store DMA, runs one packed forward and three packed inverse
512-point transforms on two radix-2 butterfly lanes, steers the spectrum into
center, left, right and two decorrelated surrounds, and returns 256 samples of
each channel with the updated context. It is one flat ASAP7 block at
1.125 GHz with 14 SRAM macros. Revision A is the base design and revision B
adds transient-aware smoothing in the same outline and pins. Revisions A1 and
B1 (release 1.2) are metal-only fixes of A and B that lengthen the completion
stamp's unit to 256 cycles, so that a whole hop fits in it at every supported
rate (32 to 96 kHz).

![Revision A, placed: macros, channels, spare clusters and pin edges](doc/floorplan.png)

The picture shows revision A after placement, with the routing hidden: the
frame store and window memory at the west edge, the eight register files in
two columns around the lane channel, the context and bin statistics memories
beside the statistics and steering channel, and the tail memory at the east
edge. The link pins run along the north edge, the job pins along the west
edge and the clock, reset, tick and scan pins along the south edge. The
routed layout is in `doc/layout.png`.

## Targets and results

The figures of all four revisions come from the release run of release 1.3:
one `make signoff` on a fresh clone of commit 6d77bb1 with an empty build
folder (run record Release 1.3 run from a clean clone). Every layout there
is release 1.2's, byte for byte, and every figure below is as release 1.2's
run gave it but the views' port check, which now times on sign-off's
extraction, and A1's and B1's coverage, which their RTL checks' reset
counter raised by a tenth of a point or less. A and B are release 1.1's layouts, rebuilt from the frozen
sources, and A1 and B1 their metal fixes. The specification's limits are
locked in `signoff/upmixer.limits.toml`; the drop budget of 1.5% is the
project's own goal in `signoff/upmixer.toml`.

| Target | Limit | A | B | A1 | B1 |
|---|---|---|---|---|---|
| Clock, functional mode | 1.125 GHz (888 ps) at SS 0.63 V 100 C with 5% OCV | setup slack +33.0 ps | +24.9 ps | +33.0 ps | +24.9 ps |
| Hold, SS and FF, both modes | 0 ps or better | +7.2 ps | +6.2 ps | +7.2 ps | +6.2 ps |
| Scan shift mode | 200 MHz | met | met | met | met |
| Pair-hop cycles, sustained workload, two lanes | 5,500 | 5,295 | 5,295 | 5,295 | 5,295 |
| Port budgets (`fs_*` 580 ps, `job_*` 400 ps) | as locked | met, port skew 7.8 ps | met, 6.1 ps | met, 7.8 ps | met, 6.1 ps |
| Static IR drop, fed at the top's Pad straps 21.6 um apart | 3% per rail, of which the block takes 1.5% | 1.35% (VDD), 1.34% (VSS) | 1.34%, 1.33% | 1.35%, 1.34% | 1.34%, 1.33% |
| IR drop left to the top | 1.5% or more per rail | 1.65%, 1.66% | 1.66%, 1.67% | 1.65%, 1.66% | 1.66%, 1.67% |
| Completion stamp range | a whole hop at every supported rate (8.0 ms at 32 kHz) | 3.73 ms (erratum) | 3.73 ms (erratum) | 14.9 ms | 14.9 ms |
| Capability word | version field gives the stamp unit | 0x0000012A | 0x0000012B | 0x0000032A | 0x0000032B |
| Metal-only change | no cell added, removed, resized or moved | | | none; 21 nets rerouted, masks M2 to M7 and V1 to V6 | none; 22 nets, same masks |
| Spare cells | about 36 to 40 clusters, every register within about 20 um | 41 clusters of 16 cells, farthest register 18.69 um | 41, 18.75 um | 8 gates and 2 flops used, in 3 clusters | 8 gates and 2 flops, 3 clusters |
| Abstract | M1 to M8 blocked, M9 open between the supply straps | abstract check passed | passed | passed | passed |
| SLVT share of cells | 28% | 7.9% | 8.3% | 7.9% | 8.3% |
| Routing layers | M1 to M7 | M2 to M7 used | M2 to M7 | M2 to M7 | M2 to M7 |
| Utilization of the scan netlist, spares not counted | 49% at freeze, near 53% for B | 48.97% (49.22% with spares) | 49.04% (49.29%) | as A | as B |
| Die area, fixed at freeze | 36,680 um2 | 36,679.75 um2 (225.666 x 162.540 um, 1.39:1) | identical | identical | identical |
| Pins against A, signal and supply | equal | reference | 352 signal and 2 supply pins equal | equal | equal |
| Synthesized cells | 47,000 estimated, 141,000 allowed | 91,230 | 90,975 | 91,135 (patched RTL, for equivalence) | 91,406 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Coverage, lines and branches | 90% | 98.3%, 96.6% | 98.5%, 96.7% | 98.3%, 96.8% | 98.5%, 97.0% |
| Mutants caught, all and control | 85%, 70% | 90%, 90% | 90%, 90% | 90%, 90% | 90%, 90% |
| Timing views against flat timing, every port, on sign-off's extraction | 2 ps | 0.60 ps | 0.62 ps | 0.60 ps | 0.62 ps |
| Power at the workload, TT | | 156.6 mW | 156.2 mW | 156.6 mW | 156.2 mW |

The run record Worst paths of the release 1.2 layouts names the path behind
each timing figure. Setup at SS is held by single-cycle arithmetic (a
multiply-add in the statistics unit in A, the overlap-add's sum in B), hold
by direct scan links at FF. The shift figure is the asynchronous bound on
`ref_tick`, since the shift clock's own worst path has over 2.1 ns of slack.
A1 and B1 have the same worst paths as A and B.

## Status

Release 1.3 (commit 6d77bb1) is signed off: all four revisions end
SIGNOFF PASS, and its trial tops of A1 and B1 end SIGNOFF OPEN with nothing
open but the `tool:` row of the top's drop. It mends the two faults that
the trial top found (section Trial top): the timing views of all four
revisions are written with the parasitics that sign-off extracts, and the
RTL's port and queue checks of A1 and B1 wait for a reset of 8 cycles. No
layout, netlist or mask changed. Its release run was one fresh clone of
6d77bb1 beside the locked limits, with an empty build folder and the
machine to itself, on which `make signoff THREADS=12 SIGNOFF_JOBS=4` and
then `make trial-top THREADS=6` ran, each as one command (run record
Release 1.3 run from a clean clone):

* `make signoff` ended `BLOCK PASS: 43 of 43 steps passed` in 254 minutes, with
  `SIGNOFF PASS upmixer-a: 30 passed`, `upmixer-b: 31 passed`,
  `upmixer-a1: 31 passed` and `upmixer-b1: 31 passed`, `lock` judged and
  passed in each. Every layout file came out byte for byte as release 1.2's,
  each GDS equal by `strmcmp`, and the views' own port check puts the views
  within 0.60 ps (A, A1) and 0.62 ps (B, B1) of flat timing on
  sign-off's extraction.
* `make trial-top` ended `TRIAL PASS: 13 of 13 steps passed` in 31
  minutes, with `SIGNOFF OPEN trialtop-a1 (not signed off): 30 passed;
  open: ir` and the same line for `trialtop-b1`: nothing open but the
  `tool:` row of the top's drop. The own checks of both tops and their self-tests passed: pin access,
  tracks and the top's drop, the port comparison and the buffer table.

The release run's first attempt, on commit 87b97e1, lost revision B's
sign-off run out of memory twice while other sign-off runs went beside it.
`make signoff` and `make trial-top` now start a step only while the
measured peak memory of the steps going and its own, each counted at 1.25
times its peak, fit in the memory available at the start less 3 GiB
(`flow/memory.py`, table `flow/memory_peaks.csv`). A block's sign-off run
peaks at 18.8 to 22.5 GiB, so on this machine (46.5 GiB available) the
four went one at a time, and the two trial tops' runs (7.5 and 7.9 GiB)
side by side. `make memory-selftest` shows a trial top's run held back at
16 GiB and fails at 8 GiB and on an unreadable `/proc/meminfo`. CI
(`bash .ci/run`) passed on a fresh clone of 6d77bb1 with an empty `HOME` in
21 minutes (10 steps, the lock compared).

Erratum of release 1.1: in revisions A and B the completion stamp's cycle
field counts units of 64 cycles and saturates 3.73 ms after the tick, so at
48 kHz and 44.1 kHz a job that finishes late in a hop reads 0xFFFF. A1 and B1
count units of 256 cycles (range 14.9 ms) and read version 3 in the
capability word. The interface (section Erratum of release 1.1) gives the
details, and the run record Metal fix of the completion stamp the change.
Release 1.1 meets its own specification, so the erratum is not an open item.

Release 1.2 changed only wires and vias of A and B. The change list
(`eco/change_list.py`) builds a divide-by-four prescaler from two spare flops,
gates the cycle counter's increment with it and sets the capability word's
extra version bit, with eight spare gates in all, and the metal-fix stage (`eco/metal_fix.tcl`) routes only the changed nets on the
routed database. The RTL, testbench, model, specification and checks of A1
and B1 are patches in `eco/`, applied to copies of A's and B's trees, and a
job control unit test over a 32 kHz hop and past the new saturation failed on
1.1's RTL before the fix. The physical integration data, now with the stamp
unit, the rates, the version field, the spare cells used and the masks that
changed, is in the integration notes, section Physical integration. CI
(`bash .ci/run`, which now also builds the A1 and B1 trees and runs their model
and unit tests) passed on a fresh clone of commit 7ac71f1 with an empty `HOME`
in 20 minutes (9 steps).

Release 1.2 (commit 7ac71f1) was signed off from one `make signoff` on a
clean clone, `BLOCK PASS: 43 of 43 steps passed` in 127 minutes with the
four runs SIGNOFF PASS (run record Release 1.2 from a clean clone). Its
layouts are the ones release 1.3 rebuilt byte for byte.

## Trial top

A trial top puts the hand-off views of A1 and B1 to use: the block as
released in a 243.0 x 179.82 um outline at (8.64, 8.64) um, one stand-in
`BUFx2_ASAP7_75t_R` beside every block pin, 64 feedthrough bits routed over
the block on M9, and Pad straps that feed the block through V9 (run record
Trial top). `make trial-top` builds it in each metal-fix tree and signs it
off with `signoff/trialtop.toml`. Neither `make signoff` nor CI runs it.

![Trial top of A1: Pad straps over the block, V9 arrays onto its M9 straps](doc/trialtop.png)

The picture (`make trial-top-picture`, drawn from the top's merged GDS in
release 1.3's run)
shows the trial top of A1: the block's outline in white with its M9 supply
straps in grey, the top's 8.4 um Pad straps hatched in magenta across them,
the V9 arrays in yellow at every crossing of a Pad strap with a block strap
of its own net, and the top's own M4 and M5 wiring to the block's pins at
the north, south and west edges. The figures below come from release 1.3's run of
`make trial-top` on a fresh clone of commit 6d77bb1 (section Status).

| Item | Limit | A1 | B1 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 30 passed, open: `ir` (a `tool:` row) | SIGNOFF OPEN, 30 passed, open: `ir` (a `tool:` row) |
| Sign-off's own top drop (`tool:` row) | 1.5% per rail | `VDD` 5.14% (36 mV at the block's centre), `VSS` 0.52% | 5.13% (35.9 mV), 0.52% |
| Block pins reached from the top | all, on M4 and M5 | 352 (54 on M4, 298 on M5) | 352 (54, 298) |
| Feedthrough over the block on M9 | first legal tracks beside a strap of each net | bits 35 and 36 at 1.056 um from `VDD` and 1.064 um from `VSS` | same |
| V9 onto the block's straps | every crossing, 21.6 um apart | 157 arrays (80 `VDD`, 77 `VSS`) | same |
| Top's drop, own check in place of sign-off's | 1.5% per rail | 0.92% (`VDD`), 1.22% (`VSS`) | 0.94%, 1.22% |
| Block's drop plus the top's | 3% per rail | 2.27%, 2.56% | 2.28%, 2.55% |
| Flat against view-based port slack, every corner and mode | 2 ps | 0.50 ps | 0.56 ps |
| Setup, hold slack of the top's ports | 0 ps or better | +33.9 ps, +25.4 ps | +34.9 ps, +24.8 ps |
| Pair-hop cycles through the top | 5,500 | 5,295 | 5,295 |
| Stand-in buffer and wire over the 30 ps allowance | 30 ps a port (the locked budgets) | 220 of 351 data ports | 212 of 351 |
| Mutants caught at the top, all and control | 85%, 70% | 86.7%, 70% | 86.7%, 70% |

The trial found two faults in the hand-off, and release 1.3 mends both
(section Status): the timing views had been written with the layout tool's
own extraction, which put a port's flat and view-based slack up to 13 ps
apart against sign-off's extraction, and the RTL's port checks of A1 and B1
judged registers before the first reset, so a top's gate simulation from a
random start failed at time 0. It also showed that a top must feed the Pad
straps over the block and not only at the outline's edges (9.7% and 10.0%
fed at the ends alone), and that the kit's V9 rule and DRC deck disagree on
the cut size. The integration notes, section Trial top, say what a top must
do.

Open items (the first two are the project's own rows in `signoff/pending`,
each with its figure):

* The design is about twice the estimated size (91,000 cells against
  47,000), mostly in the 64-bit statistics path and the output FIFO. The
  outline was sized from the measured area, so every limit is met, but the
  estimate was not. One butterfly lane would save about 9,600 cells (81,681
  against 91,244, run record Butterfly lanes: one against two). The schedule
  model gives it 9,805 cycles per pair-hop, inside the requirements' 10,500
  for one lane but above the specification's two-lane workload goal of
  5,500, and no one-lane RTL was simulated, so the design keeps two lanes
  (specification, section Size).
* Revision B's extra logic is small, so its utilization is 49.04%, not the
  53% the requirements expected.
* The macros have typical timing views only, so paths through them, their
  power and the IR drop are estimates with a 10% derate. LVS on ASAP7 traces
  metal to the cells' pins and extracts no device, the macros have no
  layout, and DRC runs on the windows that sign-off samples.
* Sign-off's drop at the trial top draws the block's whole current at one
  node, so its `VDD` figure (5.1%) stands in `signoff/pending` as a `tool:`
  row, and the own check `flow/trialtop/top_drop.py` stands in for it
  (0.92% and 1.22% in A1, section Trial top).
* The trial top's stand-in buffer takes 40 to 45 ps into an output's 4 fF at
  SS, where the locked budgets leave 30 ps for it. Timing still passes, but a
  chip's driver of that size needs up to 15 ps more than the budgets allow.
* The memory rule samples each step's resident memory every half second,
  so a shorter peak can escape it; the 25% margin is meant to cover that.
  In release 1.3's run B1 peaked 5% above the figure it was counted at.
  With a block run at up to 22.5 GiB, the four block runs go one at a
  time on this machine and `make signoff` takes over four hours.
* At the trial top the testbench catches 26 of sign-off's 30 mutants over
  all modules and 14 of 20 in control logic, the latter exactly at the 70%
  bar. The four survivors of the first draw are unobservable at the ports
  (Top-level testbench, section Weaknesses).
* A and B keep the RTL checks that judge registers before the first reset,
  since their sources are frozen. Only A1 and B1, which a chip takes, wait
  for a reset.
* The drop's worst feed phase comes from a scan over one pitch in steps,
  on the layout before the spare cells were added.
* Five mutants survive within the bars: three change only a hold path or a
  read in the first cycle of reset that no port can see, and two are
  equivalent. The analysis is in Own verification checks, section Surviving
  mutants.
* The testbench's stamp check stays within short hops, so only the job
  control unit test reaches long hops and the saturation of A1 and B1.
* The bench's remaining weaknesses are listed in Top-level testbench,
  section Weaknesses, and those of the timing views in Hand-off views.

## Releases

Release points are listed in `runs/releases.csv`, since tags do not travel
with a clone of the branch. `make tags` recreates them as annotated tags in
any clone.

| Tag | Commit | Release |
|---|---|---|
| `rev-a` | b39baea | revision A signed off |
| `rev-b` | 4858c95 | revision B signed off in revision A's outline |
| `1.0` | 45a0c68 | release 1.0: both revisions signed off from one `make signoff` on a clean clone |
| `1.1` | 6c898c8 | release 1.1: new base layers for integration (drop budget at the top's feed, spare cells, abstract open on M9) |
| `1.2` | 7ac71f1 | release 1.2: metal-only fix of the completion stamp's range (revisions A1 and B1) on 1.1's base layers |
| `1.3` | 6d77bb1 | release 1.3: the trial top's mends (views on sign-off's extraction, A1's and B1's RTL checks after reset), all four revisions SIGNOFF PASS and both trial tops open only on the `tool:` row, from one `make signoff` and one `make trial-top` on a clean clone |

Revision A rebuilds from its tag to identical layout files and its recorded
figures (run record Release points and revision A from its tag). Release 1.0
rebuilds from its commit to the same layout files for both revisions (run
record Release 1.1 from a clean clone), and so does release 1.1 (run record
Release 1.2 from a clean clone). Release 1.3 rebuilt release 1.2's layouts
of all four revisions byte for byte (run record Release 1.3 run from a
clean clone).

## Building and testing

| Command | What it does |
|---|---|
| `make test` | model tests and the unit testbenches |
| `make place` | synthesis to detailed placement (run `main` by default, `RUN=name` for another) |
| `make finish` | the whole flow of revision A to the routed database, DEF and GDS |
| `make revb` | builds the revision B tree in `build/revb/src` from the patches in `eco/`; `make -C build/revb/src finish RUN=revb` routes it |
| `make reva1`, `make revb1` | builds the trees of the metal-fix revisions A1 and B1 in `build/reva1/src` and `build/revb1/src` from the release 1.2 patches; `make fix-test` runs their model and unit tests |
| `make -C build/reva1/src metal-fix RUN=reva1 FIX_BASE=../../flow/main` | the change list and the metal-only stage on revision A's routed database (B1: `FIX_BASE=../../revb/src/build/flow/revb`) |
| `make views` | hand-off views of all four revisions in `build/views/revision_a`, `revision_b`, `revision_a1` and `revision_b1` |
| `make signoff` | A and B to GDS, their metal fixes A1 and B1, the views, a whole sign-off run of each, and the own checks on each final layout, ending with a summary of every verdict and of each step's peak memory; a step starts only while its measured peak fits beside those going (`flow/memory.py`) |
| `make memory-selftest` | the memory rule on this machine's `/proc/meminfo` and on smaller and unreadable figures |
| `make trial-top` | after `make signoff`: the trial tops of A1 and B1 in their trees, their own checks, self-tests and picture, a whole sign-off run of each, the flat port comparison and the buffer table with their self-tests, under the same memory rule |
| `make scan-check`, `xprop-check`, `targets-check`, `pins-check`, `views-check` | the project's own checks beside sign-off, one at a time |
| `make check`, `abstract-check`, `abstract-selftest` | floorplan check with the spare clusters; the abstract against its GDS, and that check on two spoiled abstracts |
| `make ir-split` | the static drop of a final layout split by layer, with a sign-off run's instance power |
| `make tags` | the release tags of `runs/releases.csv` |
| `bash .ci/run` | what CI runs on every landing |

The project needs the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenROAD, Yosys, KLayout, ImageMagick (pictures only), Verilator, Python 3
with pytest and NumPy, the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, and the sign-off command `signoff`, whose
verdict is the project's sign-off. Build results go to `build/`, which should
be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, pictures |
| `rtl/` | SystemVerilog RTL, one module per file, and the macros' simulation models |
| `model/` | bit-exact reference model, schedule model, case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit testbenches, own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finish, ECO, views and sign-off driver |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed abstracts, timing views and constraints of all four revisions |
| `eco/` | revision B as patches on the frozen revision A, and release 1.2's metal fix (patches, change list, metal-only stage, mask comparison) |
| `runs/` | run table, release points and run records |
