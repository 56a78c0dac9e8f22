# upmixer

The upmixer is the stereo-to-5.0 spectral upmixer of a 32-input broadcast frame
synchronizer. One instance serves all 256 stereo pairs at up to 96 kHz: for
each pair and hop it takes a 512-sample stereo frame with the pair's context
from the frame-store DMA, runs one packed forward and three packed inverse
512-point transforms on two radix-2 butterfly lanes, steers the spectrum into
center, left, right and two decorrelated surrounds, and returns 256 samples of
each channel with the updated context. It is one flat ASAP7 block at
1.125 GHz with 14 SRAM macros. Revision A is the base design and revision B
adds transient-aware smoothing in the same outline and pins.

![Revision A, routed](doc/layout.png)

## Targets and results

Revision A figures come from `make finish` and `signoff run --record` on a
clean clone of commit b39baea (run `main`). Revision B figures come from the
revision B tree built by `make revb` from commit c1628b0 and routed there (run
`revb`, `signoff run -D revision=b`). The specification's limits are locked in
`signoff/upmixer.limits.toml`.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Clock, functional mode | 1.125 GHz (888 ps) at SS 0.63 V 100 C with 5% OCV | setup slack +24.7 ps | +35.8 ps |
| Hold, SS and FF, both modes | 0 ps or better | +6.7 ps | +5.0 ps |
| Scan shift mode | 200 MHz | setup slack +794 ps | passes |
| Pair-hop cycles, sustained workload, two lanes | 5,500 | 5,295 | 5,295 |
| Port budgets (`fs_*` 580 ps, `job_*` 400 ps) | as locked | met, port skew 6.6 ps | met, 6.4 ps |
| Static IR drop, each rail | 3% | 2.69% | 2.67% |
| SLVT share of cells | 28% | 9.6% | 17.9% |
| Routing layers | M1 to M7 | M2 to M7 used | M2 to M7 used |
| Utilization of the scan netlist | 49% at freeze, near 53% for B | 48.97% | 49.04% |
| Outline | about 1.4:1, fixed at freeze | 225.67 x 162.54 um (1.39:1) | identical |
| Pins of B against A | equal | reference | 354 of 354 equal |
| Synthesized cells | 47,000 estimated, 141,000 allowed | 91,230 | 90,975 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Coverage, lines and branches | 90% | 98.3%, 96.3% | 98.5%, 96.5% |
| Mutants caught, all and control | 85%, 70% | 90%, 90% | 90%, 90% |
| Power at the workload, TT | | 156.3 mW | 157.1 mW |

## Status

Revision A is signed off: a whole run of the sign-off command gave
`SIGNOFF PASS upmixer-a: 28 passed` (excerpt in `runs/signoff-main.rst`).
The project's own checks passed on the same layout: the scan shift through all
16 chains of the final netlist, the four-state reset check of the RTL and the
placed netlist, SLVT share and outline aspect. The RTL was frozen at commit
b43ddb9, with the core outline fixed at 221.35 x 158.22 um (die
225.67 x 162.54 um, 36,680 um2).

Revision B is signed off in revision A's outline: a whole run gave
`SIGNOFF PASS upmixer-b: 28 passed`, with `frozen` (ports, pins, pin order
and outline against revision A's final DEF) among the checks, and its pins
equal revision A's (`make pins-check`). The run record is `runs/revb.rst`.
Revision A remains reproducible from its own commit (tag `rev-a`): a clean
clone of b39baea rebuilt it to the same recorded figures.

Open items, also in `signoff/pending` and the run records:

* The design is about twice the estimated size (91,000 cells against
  47,000), mostly in the 64-bit statistics path and the output FIFO. The
  outline was sized from the measured area, so every limit is met, but the
  estimate was not.
* Revision B's extra logic is small, so its utilization is 49.04%, not the
  53% the requirements expected.
* The imaginary cross-bin loop closed with 17.4 ps of slack at placement in
  revision A, not the 60 ps kept for revision B's restart multiplexer
  (`cross_bin_slack`). Revision B then met timing with the multiplexer in.
* The macros have typical timing views only, so paths through them are
  estimates with a 10% derate. LVS on ASAP7 traces metal to the cells' pins,
  and the macros have no layout.
* Five mutants survive within the bars. Three change only a hold path or a
  read in the first cycle of reset that no port can see, and two are
  equivalent (a clock-gate enable held on, and a decoder branch with the same
  outcome). The analysis is in `tests/checks/README.rst`.
* Weaknesses of the bench are listed in `tb/README.rst`.

## Building and testing

| Command | What it does |
|---|---|
| `make test` | model tests and the unit testbenches |
| `make place` | synthesis to detailed placement (run `main` by default, `RUN=name` for another) |
| `make finish` | the whole flow to the routed database, DEF and GDS |
| `make signoff` | rebuilds revision A from the checkout and runs the sign-off command on it |
| `make revb` | builds the revision B tree from the patches in `eco/` (see `eco/README.rst`) |
| `make views` | hand-off views of both revisions from their routed layouts, in `build/views/revision_a` and `build/views/revision_b` (see `views/README.rst`) |
| `make views-update` | copies the abstracts, timing views and constraints of both revisions into `views/`, where sign-off compares them with the built ones |
| `make scan-check`, `make xprop-check`, `make targets-check`, `make pins-check`, `make views-check` | the project's own checks beside sign-off (see `tests/checks/README.rst`) |
| `bash .ci/run` | what CI runs on every landing (13 minutes in a fresh clone, 8 steps passed at commit 4858c95) |

The project needs the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenROAD, Yosys, KLayout, Verilator, Python 3 with pytest and NumPy, the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
and the sign-off command `signoff`, whose verdict is the project's sign-off.
Build results go to `build/`, which should be a link to a folder outside the
checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, and the macros' simulation models |
| `model/` | bit-exact reference model, schedule model, case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit testbenches, own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finish and ECO stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed abstracts, timing views and constraints of both revisions |
| `eco/` | revision B as patches on the frozen revision A |
| `runs/` | run table and run records |
