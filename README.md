# Cordierite-PVF

Cordierite-PVF is the primary-vertex finder of a Level-1 track-trigger correlator ASIC. It takes a stream of
tracks, one event of up to 256 tracks at a time, groups tracks that lie close in z and time into vertices, and
sends the eight vertices with the highest summed weight to the global trigger in a fixed slot 1,536 cycles after
each event's first track. It is one flat block in ASAP7 at 800 MHz, with three lanes of four SRAM macros each
(twelve in all) and about 65,500 standard cells after layout. A 900 MHz grade of the same block, in the same
outline with the same pins, macros and spares, is built beside it.

<img src="doc/images/pvf_layout.png" width="480" alt="Routed layout of the base revision">

The routed base revision of run 11, drawn by `make picture` (lane slices west to east, track stores on the north
edge, parent arrays and accumulators on the south edge). The ECO revision of run 12 is drawn by `make eco-picture`
in [doc/images/pvf_eco_layout.png](doc/images/pvf_eco_layout.png), with a ring on each spare cell that the change
took: beside the three sorted stores, at the APB registers and the synchronizer, and a few spread points. The
900 MHz grade of run 14 is drawn by `make grade-picture` in [doc/images/pvf900_layout.png](doc/images/pvf900_layout.png).

## Status

Release 1.2 (commit 6788f7d) is signed off in all three levels: the 800 MHz base and ECO revisions of release
1.1 and the new 900 MHz grade of the base revision. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of 6788f7d built and judged all three with nothing open and ended **SIGNOFF PASS** for `pvf-base` (29 checks),
`pvf-eco` (30) and `pvf900` (29), each with the record within 2% of `runs/signoff.csv` (every figure equal), and
every own check passing, exit 0, in 65.6 minutes on eight threads (run 14).

The base revision carries 618 spare cells, and the ECO revision (the
weight-saturation change) is made from them in metal alone: the same cells in the same places, with fill, clock
tree, pins and the supply mesh on M8, V8 and M9 unchanged. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 2bc5703 built the base revision and then the ECO revision and ended **SIGNOFF PASS** for
`pvf-base` (28 checks) and for `pvf-eco` (29 checks, frozen, equiv and rtl included), with every one
of the project's own checks passing on both (runs 11 and 12 in `runs/`). One self-test's bad case, which swaps
cells to SLVT, stopped on a don't-touch spare in that run, and was mended after it (run 11). The 900 MHz grade of the base revision was built
with `make grade` at commit ecafe11 and passed `signoff run signoff/pvf900.toml --record` with **SIGNOFF PASS**
`pvf900` (28 checks), and every own check passed on its build once the scan chain trace followed clock
inverters (commit 1c5f7de, runs 13 and 14). The table gives each target of the specification against those runs,
whose figures the release 1.2 run repeated exactly.

| Target (specification) | Limit | Base revision (run 11) | ECO revision (run 12) | 900 MHz grade (run 14) |
|---|---|---|---|---|
| Clock | 800 MHz, 1.25 ns; grade 900 MHz, 1.111 ns | 1.25 ns in func, 10 ns in shift | the same | 1.111 ns in func, 10 ns in shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +80.5 ps (func), +817.5 ps (shift) | +51.9 ps (func), +817.4 ps (shift) | +54.8 ps (func), +789.4 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +14.2 ps at FF, worst of both modes and all corners | +14.2 ps at FF | +12.9 ps at FF |
| Track input | 810 ps in, 810 ps out on ready; grade 722 ps | met at every corner | met at every corner | met at every corner |
| Vertex output | 560 ps out; grade 500 ps | met at every corner | met at every corner | met at every corner |
| APB | 4 ns in and out | met at every corner | met at every corner | met at every corner |
| Throughput | one event every 480 cycles at most | 480 (`test=workload`) | 480 | 480 |
| Fixed latency | list leaves 1,536 cycles after the first track | 1,536 for every event | 1,536 | 1,536 |
| Truncated events in the workload | 0 | 0 | 0 | 0 |
| Static IR drop, each rail | 2%, macros at 2.0 and 1.0 mW; grade 2.25 and 1.125 mW | VDD 1.5956%, VSS 1.5953% (11.2 mV each), an estimate on abstract macros | VDD 1.5956%, VSS 1.5953% | VDD 1.7899%, VSS 1.7860% (12.5 mV each) |
| SLVT share | at most 28% of cells | 0% (`make vt_share`) | 0% | 0% (none under the routed repair's margin) |
| Outline (die_area_um2 goal) | 32,400 to 33,200 um2, about 1.6:1 | die 226.80 x 144.72 um = 32,822 um2, core 218.16 x 136.08 um | the same, frozen | the same; pins copied, pin order file equal to the base's (`make pin-order-base`) |
| Signal layers | M1 to M7, supply M8 and M9 | signals M2 to M7, supply up to M9 | the same | the same |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS clean | 0 markers judged, LVS clean | 0 markers judged, LVS clean |
| Clock skew and port skew | port registers within 5% of the period of the mean (62.5 ps; grade 55.6 ps) | skew 24.1 ps, port skew 14.1 ps | skew 23.9 ps, port skew 14.0 ps | skew 22.3 ps, port skew 9.6 ps |
| Cells | about 50,000 planned, 100,000 at most | 57,210 at synthesis, 65,525 routed with 618 spares | the same 65,525 routed | 58,112 at synthesis, 66,936 routed with 618 spares |
| Spare cells | the plan of the specification's floorplan section | 618 in 22 groups (545 spares, 73 tie cells), checked by `make check_floorplan` | 98 used (93 gates, 5 flops), 447 left | 618 in 22 groups, checked |
| ECO size | metal only | | 0 cells added, moved, resized or removed; 205 nets rewired | no ECO revision |
| ECO frozen items | base layers, clock tree, pins, pin order, outline; M8, V8, M9 | | all unchanged, no exception | |
| Masks changed by the ECO | | | M1 to M7 and V1 to V6 (`make eco-layers`) | |
| Testbench, coverage, mutants | all runs pass, 90% lines and branches | 12 runs pass, 100% lines, 99.5% branches, 28 of 30 and 16 of 20 mutants | 12 runs pass, 100%, 99.5%, 28 of 30 and 16 of 20 | the same bench at 1.111 ns: 12 runs pass, 100%, 99.5%, 28 of 30 and 15 of 20 |
| Equivalence | netlists equal to the RTL | equiv and rtl pass | equiv (to the resynthesized patched RTL) and rtl pass | equiv and rtl pass (rtl: 154 points rest on 20,000 random cycles, as the command notes) |

Power on the workload is 63.1 mW in both revisions (runs 11 and 12), of which 54.8 mW is the macros. The 900 MHz grade draws 70.8 mW, 61.5 mW of it the macros at the grade's 2.25 and 1.125 mW, and 1.57 mW of leakage (run 14, commit ecafe11). The command adds the
specification's 2.0 and 1.0 mW for each macro to what the macros' Liberty already gives, so the IR figure rests on
about twice the specified macro power. Figures on the macros rest on their abstract, typical-only views and are
estimates.

RTL freeze: the RTL was frozen at commit 1ddcb06 with three lanes (`NUM_LANES` = 3). One change followed, named by
a failing test (`test=test_mode`): the clock gates' test enable is `scan_en` since commit 36a27f5. The ECO revision
is that RTL with the patch in `eco/`.

What stays open is listed in the specification's known gaps and in run 12: six mutants that no port can show
(each argued there), dropped counts checked as a range, the long status runs outside the sign-off
(`make bench-long`, run on both RTLs for this release), and three nets beside the change that the router moved
although their pins did not change, one of them a `core_clk` leaf net. In the grade (run 14), mutant 101 of the
draw (lane 0's `label_less[2][3]` in `pvf_edges` stuck at 1), which `test=isolated` catches at 1.25 ns, survives
the bench at 1.111 ns; the bench is locked for the grade, so no test was added; the routed repair's SLVT swap has been seen to act
only on a copy with a raised margin, and its take-back at the hold margin has not been seen to act; IR drop is
1.79% of the 2% limit.

## Releases

| Release | Commit | What it holds | Sign-off |
|---|---|---|---|
| 1.0 | e33844d | base revision; ECO revision with 118 added cells (new masks) | `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS pvf-base (29) and pvf-eco (30) |
| 1.1 | 1b94001 | base revision with 618 spares and hold repaired to 12 ps; ECO revision in metal from the spares | `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS pvf-base (29) and pvf-eco (30) |
| 1.2 | 6788f7d | release 1.1's two revisions as they were; the 900 MHz grade of the base revision (`make grade`) | `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS pvf-base (29), pvf-eco (30) and pvf900 (29) |

Release 1.2 is commit 6788f7d. The clean run above built the base revision (its final DEF equal to release
1.1's), the ECO revision and the grade, and every own check passed on each, the grade's pin order check and its
self-test included. `.ci/run` passed on a fresh clone of 731624f, whose code and scripts are those of 6788f7d, with
an empty HOME in 15.6 minutes on four threads, the grade's placement and early sign-off pass included. Later
commits change documents and `tools/README.rst`, except a0cba7c, which changes a comment in both SDC files and
simplifies two conditions (`flow/vt_repair.tcl`, the Makefile); the base revision and the grade rebuilt from it
gave the same final DEFs as before it (the grade's is run 14's), and the grade's scan shift check passed. In release 1.2:

- Closed: the grade at 1.111 ns in the base outline with the base revision's pins, macros and spares, its plan
  and review (specification, 900 MHz speed grade; design review G1 to G11) before its sign-off; one set of
  constraints for all levels, with the period and budgets from each level's settings; one recipe for each make
  target (no overriding-recipe warnings).
- Open: the grade's mutant 101 and the untried take-back of its SLVT swap (above); the grade has no ECO revision.

Release 1.1 is commit 1b94001. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it built both
revisions and ran the release bars on each, with nothing open: SIGNOFF PASS pvf-base (29 checks) and pvf-eco (30
checks, frozen with V7, M8, V8 and M9 held, and the record within 2% of runs 11 and 12), every own check passing,
exit 0. `.ci/run` passed on a fresh clone of 1b94001 with an empty HOME in 11.9 minutes on four threads. Of the
commits after it, 3a1d25d and 9204a1e change documents only. 81e5ac7 changed the ECO stage (`flow/eco.tcl`),
`scripts/eco_cones.py` and `scripts/layer_changes.py` without changing their results: the ECO DEF rebuilt from it
was byte-identical, and `make eco-layers` and its self-test gave the same counts. Release 1.2's sign-off run
covers those scripts again. Release 1.0 stays buildable from its commit. In release 1.1:

- Closed: spare cells in the base revision by the specification's plan, reviewed before its scripts (design
  review S1 to S10); the ECO revision as a metal-only change with no cell added, moved, resized or removed; hold
  back above 10 ps at its cause (+14.2 ps, from +3.8 ps); both rails' IR drop given; the long status runs on the
  final base RTL and on the patched RTL; a cut list written by hand from the specification's cycle rule and
  compared bit for bit in the vector run.
- Open: the specification's known gaps; the router's three extra nets in the ECO (the change's own nets are the
  only ones whose pins moved); M1 to M7 and V1 to V6 all change in the ECO revision, so only V7, M8, V8 and M9
  (with the base layers) are shared masks; the ECO's cut taps a base net on a critical path, which costs 28.6 ps
  of setup (+51.9 ps remain); the ECO stage fails on a hold miss of the change but does not yet put in a spare hold
  buffer by itself (this change needed none).

## Building and checking

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing, GDS and the hand-off views under `build/base/views` |
| `make eco` | the base revision, then the ECO revision from its patch and routed database, views under `build/eco/views` |
| `make grade` | the 900 MHz grade from the same RTL with the settings of `flow/pvf900.mk`, views under `build/pvf900/views` |
| `make ci` | the test command: `.ci/run` installs what it needs and calls it |
| `make signoff` | both revisions and the grade from a clean checkout to GDS, the sign-off command on each and the project's own checks on each |
| `make bench` | the testbench alone, as the sign-off runs it |
| `make bench-quick`, `make bench-long` | the bench's runs on the team's simulator, and the long status-counter runs on both RTLs |
| `make eco-layers` | the wiring shapes that the ECO revision changed, layer by layer, failing on a held layer |
| `make path_groups` | worst path of each loop and interface at SS setup and FF hold |
| `make xprop`, `make scan-shift`, `make equiv` | the four-state reset check, the scan shift check, equivalence |
| `make vt_share`, `make pin_order`, `make clock_report` | SLVT share, pin order file, skew and insertion delay |
| `make VARIANT=pvf900 pin-order-base` | the grade's pin order file against the base revision's |
| `make picture`, `make eco-picture`, `make grade-picture` | the layout pictures in `doc/images` |

`build/` is best made a link to a cache folder. Every stage is redone when the content of its inputs changes.

The project needs the sign-off command `signoff`, which judges the base revision from `signoff/pvf.toml`, the
ECO revision from `signoff/pvf_eco.toml` and the 900 MHz grade from `signoff/pvf900.toml`. The team's
synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose `README.rst` gives their
versions and which tool runs each step. OpenROAD, Yosys, Verilator and KLayout do the rest.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the macro and ICG simulation models |
| `model/` | the reference model, which also writes the bit-exact vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finish scripts, and their settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations and the locked limits (no pending list: nothing is open at sign-off) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the checks, and their deliberate bad cases |
| `eco/` | the patch of the late change (RTL, model, testbench, documents) |
