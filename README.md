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
B1 are metal-only fixes of A and B that lengthen the completion stamp's unit
to 256 cycles, so that a whole hop fits in it at every supported rate (32 to
96 kHz).

![Revision A, placed](doc/floorplan.png)

Revision A placed, routing hidden: frame store and window memory at the west
edge, eight register files in two columns around the lane channel, context
and statistics memories by the steering channel, tail memory at the east
edge; link pins north, job pins west, clock, reset, tick and scan south.

## Targets and results

A and A1: release 1.3's `make signoff` on a fresh clone of 6d77bb1 (run
record Release 1.3 run from a clean clone). B and B1: release 1.4's runs
(run record Surround floor of revision B (release 1.4)). Limits:
`signoff/upmixer.limits.toml`; the 1.5% drop budget is the project's goal in
`signoff/upmixer.toml`.

| Target | Limit | A | B | A1 | B1 |
|---|---|---|---|---|---|
| Clock, func, SS 0.63 V 100 C, 5% OCV | 1.125 GHz (888 ps) | setup +33.0 ps | +26.0 ps | +33.0 ps | +8.0 ps |
| Hold, SS and FF, both modes | 0 ps or better | +7.2 ps | +5.3 ps | +7.2 ps | +5.3 ps |
| Scan shift | 200 MHz | met | met | met | met |
| Pair-hop cycles, workload, two lanes | 5,500 | 5,295 | 5,295 | 5,295 | 5,295 |
| Port budgets (`fs_*` 580, `job_*` 400 ps) | as locked | met, skew 7.8 ps | met, 8.6 ps | met, 7.8 ps | met, 8.6 ps |
| Static drop, Pad straps 21.6 um apart | block 1.5% of 3% a rail | 1.35% VDD, 1.34% VSS | 1.32%, 1.30% | 1.35%, 1.34% | 1.32%, 1.30% |
| Drop left to the top | 1.5% a rail | 1.65%, 1.66% | 1.68%, 1.70% | 1.65%, 1.66% | 1.68%, 1.70% |
| Stamp range | a hop at every rate (8.0 ms at 32 kHz) | 3.73 ms (erratum) | 3.73 ms (erratum) | 14.9 ms | 14.9 ms |
| Capability word | version gives stamp unit | 0x0000012A | 0x0000012B | 0x0000032A | 0x0000032B |
| Metal-only change | no cell added, removed, resized, moved | | | none; 21 nets, M2-M7, V1-V6 | none; 21 nets, same masks |
| Spare cells | about 36-40 clusters, registers within about 20 um | 41 of 16 cells, 18.69 um | 41, 19.07 um | 8 gates, 2 flops used, 3 clusters | 8 gates, 2 flops, 3 clusters |
| Abstract | M1-M8 blocked, M9 open between straps | passed | passed | passed | passed |
| SLVT share of cells | 28% | 7.9% | 9.0% | 7.9% | 9.0% |
| Routing layers | M1 to M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 |
| Utilization, scan netlist, no spares | 49% at freeze, near 53% for B | 48.97% (49.22% with spares) | 49.09% (49.33%) | as A | as B |
| Die area, fixed at freeze | 36,680 um2 | 36,679.75 um2, 225.666 x 162.540 um, 1.39:1 | same | same | same |
| Pins against A, signal and supply | equal | reference | 352 and 2 equal | equal | equal |
| Synthesized cells | 47,000 estimated, 141,000 allowed | 91,230 | 91,403 | 91,135 (patched RTL) | 90,677 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Coverage, lines, branches | 90% | 98.3%, 96.6% | 98.6%, 97.0% | 98.3%, 96.8% | 98.6%, 97.2% |
| Mutants caught, all, control | 85%, 70% | 90%, 90% | 90%, 90% | 90%, 90% | 90%, 90% |
| Views against flat timing, every port | 2 ps | 0.60 ps | 0.60 ps | 0.60 ps | 0.60 ps |
| Power at the workload, TT | | 156.6 mW | 156.6 mW | 156.6 mW | 156.6 mW |

Worst paths: run record Worst paths of the release 1.2 layouts (A, A1) and
the release 1.4 record (B, B1).

## Status

Release 1.4 (8ee64f3) mends B's surround floor: a flagged bin takes the
smaller of `cs[coh]` and the floor. B was laid out again in A's outline and
pins, B1 is its metal fix, A and A1 are release 1.3's (run record Surround
floor of revision B (release 1.4)):

```
make signoff SIGNOFF_REVISIONS=b,b1 THREADS=12   BLOCK PARTIAL: 27 of 27 steps passed (164 min)
  SIGNOFF PASS upmixer-b: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS upmixer-b1: 31 passed; not applicable: antenna, levels, faults
make trial-top TRIAL_REVISIONS=b1 THREADS=6     TRIAL PARTIAL: 6 of 6 steps passed (39 min)
```

Release 1.3 (6d77bb1, fresh clone): BLOCK PASS 43 of 43, SIGNOFF PASS
upmixer-a (30 passed) and upmixer-a1 (31), TRIAL PASS 13 of 13. CI passed on
a fresh clone of 8ee64f3. Erratum of release 1.1: A's and B's stamp
saturates 3.73 ms after the tick, so a job late in a 48 or 44.1 kHz hop reads
0xFFFF (interface, section Erratum of release 1.1).

## Trial top

`make trial-top` puts A1 and B1 into a trial top (run record Trial top).
A1's is release 1.3's, B1's rebuilt (run record Surround floor of
revision B (release 1.4), section Trial top of B1).

```
SIGNOFF OPEN trialtop-a1 (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
SIGNOFF OPEN trialtop-b1 (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
```

Open is a `tool:` row of `signoff/pending`: sign-off draws the block's
current at one node, VDD 5.14% in both against 1.5%. The own check
`flow/trialtop/top_drop.py` stands in: 0.92% VDD, 1.22% VSS (A1), 0.92%,
1.23% (B1). Flat and view-based port slack agree to 0.50 ps (A1) and 0.55 ps
(B1), limit 2 ps.

## Open items

* 91,230 cells against 47,000 estimated (`cell_estimate` in `signoff/pending`; specification, section Size).
* B's utilization 49.09%, not about 53% (`revb_utilization` in `signoff/pending`).
* Macros' typical views only, 10% derate; LVS to cell pins; DRC on sampled windows (Integration notes, section Caveats).
* Sign-off's top drop, VDD 5.14%: the `tool:` row of `signoff/pending`.
* Stand-in buffer 40-45 ps at SS against 30 ps, 220 of 351 ports in A1 (run record Trial top, section Stand-in buffers).
* Memory sampled every 0.5 s, B1 5% over its count, `make signoff` 4 h (run record Release 1.3 run from a clean clone, section Memory).
* Trial top's mutants 26 of 30, control 14 of 20, at the 70% bar (run record Trial top, section Testbench).
* A's and B's RTL checks judge before reset, sources frozen (run record Trial top, section Faults found in the hand-off).
* Feed phase from a 2.7 um scan, before spares: run record Supply grid for the top's feed (grid, main), section Not checked.
* Five mutants survive within the bars (Own verification checks, section Surviving mutants).
* The bench's weaknesses, its stamp check within short hops among them (Top-level testbench, section Weaknesses), and the views' (Hand-off views, section Timing views).

## Releases

Release points are in `runs/releases.csv`; `make tags` recreates the tags.
Rebuilds of earlier releases: run record Release points and revision A from
its tag, section Rebuilds.

| Tag | Commit | Release |
|---|---|---|
| `rev-a` | b39baea | revision A signed off |
| `rev-b` | 4858c95 | revision B in A's outline |
| `1.0` | 45a0c68 | both revisions from one `make signoff` on a clean clone |
| `1.1` | 6c898c8 | base layers for a top: drop at its feed, spare cells, M9 open |
| `1.2` | 7ac71f1 | metal-only fix of the stamp's range (A1, B1) |
| `1.3` | 6d77bb1 | the trial top's mends; four revisions SIGNOFF PASS |
| `1.4` | 8ee64f3 | B's surround floor mended; B, B1 signed off again |

## Building and testing

| Command | What it does |
|---|---|
| `make test` | model tests and unit testbenches |
| `make finish` | revision A to the routed database, DEF and GDS |
| `make signoff` | all four revisions to GDS, their views, sign-off and own checks |
| `make trial-top` | after `make signoff`: both trial tops, their checks and sign-off |
| `bash .ci/run` | what CI runs on every landing |

All targets: Building and testing (`doc/building.rst`).

The project needs the ASAP7 kit of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, Yosys, KLayout, ImageMagick, Verilator, Python 3 with
pytest and NumPy, the tools in `tools/README.rst`, and the `signoff` command,
whose verdict is the project's sign-off. `build/` should link to a folder
outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, pictures |
| `rtl/`, `model/`, `tb/`, `tests/` | RTL; models, case generator; testbench; cases, unit tests, own checks |
| `constraints/`, `flow/`, `tools/` | SDC; layout, views, sign-off scripts; all that names the four tools |
| `signoff/`, `views/`, `eco/` | sign-off settings, limits; hand-off views; B and the metal fix as patches |
| `runs/` | run table, releases, run records |
