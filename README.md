# Cordierite-PVF

Cordierite-PVF is the primary-vertex finder of a Level-1 track-trigger correlator ASIC. It takes a stream of
tracks, one event of up to 256 tracks at a time, groups tracks that lie close in z and time into vertices, and
sends the eight vertices with the highest summed weight to the global trigger in a fixed slot 1,536 cycles after
each event's first track. It is one flat block in ASAP7 at 800 MHz, with three lanes of four SRAM macros each and
about 65,500 standard cells after layout. Seven levels are built from the same RTL: the base revision, a 900 MHz
grade in the same outline and a two-lane derivative with eight macros in an outline of its own, for one event every
720 cycles, an ECO revision of each, made in metal from its spare cells, and a 32-bit memory derivative in the
block's outline and pins, whose stores are each two of the kit's 256x32 macros, 21 macros in all.

<img src="doc/images/pvf_layout.png" width="360" alt="Routed layout of the base revision">

The routed base revision of run 11 (`make picture`): lane slices west to east, track stores on the north edge,
parent arrays and accumulators on the south edge. The other levels are drawn in
[pvf_eco_layout.png](doc/images/pvf_eco_layout.png), [pvf900_layout.png](doc/images/pvf900_layout.png),
[pvf900_eco_layout.png](doc/images/pvf900_eco_layout.png), [pvf2lane_layout.png](doc/images/pvf2lane_layout.png),
[pvf2lane_eco_layout.png](doc/images/pvf2lane_eco_layout.png) (the ECO pictures mark the spares that the change took:
the block's from run 19, the grade's from run 24, the derivative's from run 21) and
[pvf32_layout.png](doc/images/pvf32_layout.png) (run 26).

## Status

Release 1.5 (commit 06d6556) is the latest release, signed off in all six levels. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 06d6556 ended **SIGNOFF PASS** for `pvf-base` (29 checks),
`pvf-eco` (30), `pvf900` (29), `pvf900-eco` (30), `pvf2lane` (29) and `pvf2lane-eco` (30), every recorded figure
equal and every own check passing, exit 0, in 262 minutes on eight threads (run 25). `.ci/run` passed on a clean
clone of 06d6556 with an empty HOME in 30.3 minutes on four threads, beside the release run.

The grade's ECO revision (`make grade-eco`, level `pvf900-eco`) is new in release 1.5: the late change at 1.111 ns
in metal from the grade's spares, 105 spares taken and no cell added, moved, resized or removed, setup at SS +51.4
ps against the grade's +54.8 ps (run 24, 97a0cd9; the release run repeated it). The ECO stage now stops when a change would borrow a spare from farther
than the spare plan's group spacing, and the ECO levels' floorplan check fails on such a spare (bc1c926, run 23). The five
layouts of release 1.4 are unchanged, byte for byte. After the release, 6a0bb8d names the setup that the ECO stage
may give away (10 ps) and shows its stop act with `make VARIANT=pvf900_eco eco-setup-trial`; the six final DEFs
rebuilt from it are the release's (run 25). 4b47a45 gives the ECO trials one copy function; `.ci/run` passed on a
clean clone of it in 30.0 minutes on four threads. Later commits change records and documents.

The 32-bit memory derivative (`make memory-derivative`, level `pvf32`) is new after release 1.5: SIGNOFF PASS on its
routed trial with 28 checks and its figures recorded (run 26, faec1e0), and every own check passing, the comparison of
its pin order with the block's included. It is not yet in a release: `make signoff` now builds and judges seven
levels, and that run has not been made from a clean clone. Its plan is the specification's "32-bit memory derivative",
reviewed in design review rows P1 to P16 before its trial placement. The six released levels' final DEFs rebuilt with
its scripts are release 1.5's, byte for byte (run 26). CI now runs in five branches, one for each layout level's early pass of
the sign-off command (about eight minutes each). `.ci/run` passed on a clean clone of a48b50c with an empty HOME in
15.6 minutes on four threads a branch, with nothing else running on the 15-core machine, on 180b298 in 13.3
minutes and on 545d33c in 12.3 minutes; the two branches before it took 37.2 minutes on 9af9c65 under the same load.

Each column gives the figures of the run and commit that it names. The release run repeated the first six.

| Target (specification) | Limit | Base revision (run 11, 2bc5703) | ECO revision (run 19, 0211cb0) | 900 MHz grade (run 14, ecafe11) | Grade ECO revision (run 24, 97a0cd9) | Two-lane derivative (run 17, 2785179) | Derivative ECO revision (run 21, 2d20226) | 32-bit memory derivative (run 26, faec1e0) |
|---|---|---|---|---| --- |---|---|---|
| Clock | 800 MHz (1.25 ns); grade 900 MHz (1.111 ns) | 1.25 ns func, 10 ns shift | the same | 1.111 ns func, 10 ns shift | 1.111 ns func, 10 ns shift | 1.25 ns func, 10 ns shift | 1.25 ns func, 10 ns shift | 1.25 ns func, 10 ns shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +80.5 ps func, +817.5 ps shift | +80.5 ps, +817.3 ps | +54.8 ps, +789.4 ps | +51.4 ps, +750.3 ps | +80.2 ps, +946.2 ps | +80.2 ps, +926.6 ps | +53.0 ps, +803.8 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +14.2 ps at FF | +14.2 ps | +12.9 ps | +12.9 ps | +13.8 ps | +13.8 ps | +14.8 ps |
| Track input, `trk_ready` | 810 ps; grade 722 ps | met | met | met | met | met | met | met |
| Vertex output | 560 ps; grade 500 ps | met | met | met | met | met | met | met |
| APB | 4 ns in and out | met | met | met | met | met | met | met |
| Throughput | one event every 480 cycles; derivative 720 | 480 | 480 | 480 | 480 | 720 | 720 | 480 |
| Fixed latency | 1,536 cycles after the first track | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 |
| Truncated events in the workload | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Power on the workload | no limit | 63.1 mW | 63.1 mW | 70.8 mW | 70.8 mW | 42.4 mW | 42.4 mW | 83.8 mW |
| Static IR drop, each rail | 2% | VDD 1.5956%, VSS 1.5953% | 1.596% (worst rail) | 1.7899%, 1.7860% | 1.7899% (worst rail) | 1.628%, 1.650% | 1.650% (worst rail) | VDD 1.7144%, VSS 1.7511% |
| SLVT share | at most 28% of cells | 0% | 0% | 0% | 0% | 0% | 0% | 0% |
| Outline (die area goal) | 32,400 to 33,200 um2; derivative 22,000 to 23,600 | 226.80 x 144.72 um, 32,822 um2 | the same, frozen | the same, pins copied | the grade's, frozen | 187.92 x 120.96 um, 22,731 um2 | the derivative's, frozen | the block's, pins copied |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply to M9 | the same | the same | the same | the same | the same | the same |
| DRC and LVS | no class of error beyond a stock block's | clean | clean | clean | clean | clean | clean | clean |
| Clock skew, port skew | port registers within 5% of the period | 24.1 ps, 14.1 ps | 23.9 ps, 14.0 ps | 22.3 ps, 9.6 ps | 22.3 ps, 9.6 ps | 13.8 ps, 6.9 ps | 13.7 ps, 6.8 ps | 19.4 ps (tree, flow), 5.7 ps |
| Cells | 100,000 at most; derivative 70,000 | 57,210 synthesized, 65,525 routed | 65,525 routed | 58,112, 66,936 | 58,146 (patched RTL), 66,936 routed | 38,316, 43,917 | 43,917 routed | 57,188, 65,987 |
| Spare cells | the specification's plan | 618 in 22 groups | 107 used (102 gates, 5 flops), 438 left | 618 in 22 groups | 105 used (100 gates, 5 flops), 440 left | 468 in 16 groups | 71 used (67 gates, 4 flops), 342 left | 618 in 22 groups |
| ECO | metal only, frozen items unchanged |  | 0 cells added, moved, resized or removed; 218 nets rewired, 0 others |  | 0 cells changed; 215 nets rewired, 0 others |  | 0 cells changed; 151 nets rewired, 0 others |  |
| Bench, coverage, mutants | all runs, 90% lines and branches | 12 runs, 100%, 99.5%, 28/30 and 16/20 | the same | 12 runs at 1.111 ns, 28/30 and 15/20 (16/20 in run 18) | 12 runs at 1.111 ns, gate level too, 100%, 99.5%, 28/30 and 16/20 | 12 runs at two lanes, 100%, 99.5%, 28/30 and 16/20 | 12 runs at two lanes, gate level too, 100%, 99.5%, 28/30 and 16/20 | 12 runs, gate level too, 100%, 99.5%, 29/30 and 16/20 |
| Equivalence | netlists equal to the RTL | pass | pass | pass (154 compare points of the rtl check rest on random cycles) | pass (155 points on random cycles) | pass (105 points on random cycles) | pass (105 points on random cycles) | pass (161 points on random cycles) |

Power and drop rest on the macros' abstract, typical-only views, with the specification's 2.0 and 1.0 mW a macro
added by the sign-off command to their Liberty power, and are estimates.

Open, and listed in the specification's known gaps, the run records and `signoff/pending`:

- The three ECO revisions share only V7, M8, V8 and M9 with their base (aim: V5 and above), because the nets that
  the change reroutes reach M6 and M7 in the base, and the router rebuilds them in whole (runs 19, 21 and 24;
  three attempts listed in run 21).
- The ECO stage reroutes nets that only lose pins instead of trimming them, and finds changed endpoints by random
  patterns alone. Its bound on spare borrowing is one spacing for the whole layout, not one for each group
  (design review GE3).
- Six mutants of each level's draw survive (five in the 32-bit memory derivative's), each argued to change no port
  output; the derivative's, the grade ECO revision's and the memory derivative's were also run alone on the mutated
  netlist (runs 20, 24 and 26).
- The bench's random runs play other events at each period (run 18).
- The routed repair's take-back has not been seen followed by a pass (run 15).
- In the 32-bit memory derivative the worst setup path moved to the divider's remainder step (+53.0 ps against the
  block's +80.5 ps at its own worst path), which synthesis built as a deeper gate chain than in the block. It has
  no ECO revision yet, though its spare plan is in place (run 26).

The release history, with each release's closed and open points, is in [doc/releases.rst](doc/releases.rst).

## Building and checking

| Command | What it does |
|---|---|
| `make`, `make eco`, `make grade`, `make grade-eco`, `make derivative`, `make derivative-eco`, `make memory-derivative` | each level to GDS and its hand-off views under `build/LEVEL/views` |
| `make ci` | the test command, which `.ci/run` calls after installing what it needs |
| `make signoff` | every level from a clean checkout, the sign-off command on each, and the project's own checks |
| `make bench`, `make bench-quick`, `make bench-long` | the testbench as the sign-off runs it, on the team's simulator, and the long status runs |
| `make xprop`, `make crossing`, `make scan-shift`, `make equiv` | the four-state reset check, the four-state check of the two data crossings, the scan shift check, equivalence |
| `make vt_share`, `make pin_order`, `make clock_report`, `make path_groups` | SLVT share, pin order file, clock tree, worst paths by group |
| `make VARIANT=eco eco-layers`, `make VARIANT=eco eco-hold-trial`, `make VARIANT=pvf900_eco eco-setup-trial` | an ECO revision's wiring against its base, layer by layer, the ECO stage's hold rule at a raised margin, and its setup stop with no setup to give away |
| `make VARIANT=pvf900_eco eco-plan` | the cone script alone and the base layout's timing at the taps and endpoints that a change would touch, before its stage runs |
| `make picture`, `make eco-picture`, `make grade-picture`, `make grade-eco-picture`, `make derivative-picture`, `make derivative-eco-picture`, `make memory-derivative-picture` | the layout pictures in `doc/images` |

A level other than the base is chosen with `VARIANT=eco`, `pvf900`, `pvf900_eco`, `pvf2lane`, `pvf2lane_eco` or `pvf32`. `build/` is best made a link to
a cache folder, and every stage is redone when the content of its inputs changes.

### What the build needs

- `FLOW_HOME` in the environment: the flow folder whose `platforms/asap7` holds the ASAP7 cells' Liberty, LEF, GDS,
  KLayout technology and Verilog models. `flow/settings.mk` takes the kit from `$FLOW_HOME/platforms/asap7`
  (`PLATFORM_DIR`), and make stops with a plain message when `FLOW_HOME` is unset or names no such folder; only the
  bench and source goals (`bench`, `bench-quick`, `bench-long`, `eco-src`, `versions`, `clean`) run without it.
- `THREADS` (default 8): the thread count of every layout stage and sign-off run, pinned so that runs repeat.
- The tools below on `PATH`.

The project needs the sign-off command `signoff`, which judges each level from its configuration in `signoff/`
(`pvf.toml`, `pvf_eco.toml`, `pvf900.toml`, `pvf900_eco.toml`, `pvf2lane.toml`, `pvf2lane_eco.toml`, `pvf32.toml`). The team's synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose `README.rst` gives their versions and which tool runs each
step. OpenROAD, Yosys, Verilator and KLayout do the rest.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the macro and ICG simulation models |
| `model/` | the reference model, which also writes the bit-exact vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the layout's stage scripts and the settings of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review and releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the checks, and their deliberate bad cases |
| `eco/` | the patch of the late change (RTL, model, testbench, documents) |
