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

The routed base revision of run 27 (`make picture`): lane slices west to east, track stores on the north edge,
parent arrays and accumulators on the south edge. The other levels of run 27 are drawn in
[pvf_eco_layout.png](doc/images/pvf_eco_layout.png), [pvf900_layout.png](doc/images/pvf900_layout.png),
[pvf900_eco_layout.png](doc/images/pvf900_eco_layout.png), [pvf2lane_layout.png](doc/images/pvf2lane_layout.png),
[pvf2lane_eco_layout.png](doc/images/pvf2lane_eco_layout.png) (the ECO pictures mark the spares that the change took)
and [pvf32_layout.png](doc/images/pvf32_layout.png).

## Status

The two data crossings between `apb_clk` and `core_clk` could hand over a mixture of old and new bits around a
reset (design review X1 and X2). The mend (a8ca23d, f19153d, c318917) changed the RTL of every level, so all seven
were laid out again from a clean build folder in run 27, and each passes the sign-off command: **SIGNOFF PASS** for
`pvf-base` (28 checks), `pvf-eco` (29), `pvf900` (28), `pvf900-eco` (29), `pvf2lane` (28), `pvf2lane-eco` (29) and
`pvf32` (28), with the figures recorded (`--record`). The run was `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
a clone of c318917, with the 32-bit memory derivative's lane group reach of af6c948 put in before that level was
built (it changes no other level's placement). `pvf900-eco` first failed its own goal, whose reference was still the
grade's earlier +54.8 ps, and passed when judged again with the goal of 81e51ea (30.8 ps, the grade's +40.8 ps less
10 ps); its layout is the same. Every own check passes on each level, the new four-state crossing check (`make
crossing`, added at 644a514 with its overlap sweep at c917b1e, after the run's commit) on all seven levels' RTL, and the reset check on each level's own
RTL (run again by hand, since `make signoff` had given every level's reset check the block's RTL until 59db442).

Release 1.5 (06d6556) is the latest release and has the crossing fault. No release has been made since; the 32-bit
memory derivative is in none. `.ci/run` passed on a clean clone of f754d69 with an empty HOME in 8.0 minutes on four
threads a branch, with nothing else running on the 15-core machine (on 81e51ea in 7.7 minutes beside run 27).

Each column gives the figures of run 27 at c318917 (the 32-bit memory derivative with af6c948's reach).

| Target (specification) | Limit | Base revision | ECO revision | 900 MHz grade | Grade ECO revision | Two-lane derivative | Derivative ECO revision | 32-bit memory derivative |
|---|---|---|---|---|---|---|---|---|
| Clock | 800 MHz (1.25 ns); grade 900 MHz (1.111 ns) | 1.25 ns func, 10 ns shift | the same | 1.111 ns func, 10 ns shift | 1.111 ns func, 10 ns shift | 1.25 ns func, 10 ns shift | 1.25 ns func, 10 ns shift | 1.25 ns func, 10 ns shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +80.4 ps func, +903.3 ps shift | +78.7 ps, +884.3 ps | +40.8 ps, +754.5 ps | +40.8 ps, +731.0 ps | +74.8 ps, +956.0 ps | +73.8 ps, +943.9 ps | +81.2 ps, +826.0 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +13.7 ps at FF | +13.7 ps | +14.0 ps | +14.0 ps | +14.5 ps | +14.5 ps | +14.3 ps |
| Track input, `trk_ready` | 810 ps; grade 722 ps | met | met | met | met | met | met | met |
| Vertex output | 560 ps; grade 500 ps | met | met | met | met | met | met | met |
| APB | 4 ns in and out | met | met | met | met | met | met | met |
| Throughput | one event every 480 cycles; derivative 720 | 480 | 480 | 480 | 480 | 720 | 720 | 480 |
| Fixed latency | 1,536 cycles after the first track | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 |
| Truncated events in the workload | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Power on the workload | no limit | 63.2 mW | 63.2 mW | 71.0 mW | 71.0 mW | 42.3 mW | 42.3 mW | 83.7 mW |
| Static IR drop, each rail | 2% | VDD 1.599%, VSS 1.603% | the same | 1.790%, 1.779% | the same | 1.627%, 1.649% | 1.627%, 1.650% | 1.710%, 1.749% |
| SLVT share | at most 28% of cells | 0% | 0% | 0% | 0% | 0% | 0% | 0% |
| Outline (die area goal) | 32,400 to 33,200 um2; derivative 22,000 to 23,600 | 226.80 x 144.72 um, 32,822 um2 | the same, frozen | the same, pins copied | the grade's, frozen | 187.92 x 120.96 um, 22,731 um2 | the derivative's, frozen | the block's, pins copied |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply to M9 | the same | the same | the same | the same | the same | the same |
| DRC and LVS | no class of error beyond a stock block's | clean | clean | clean | clean | clean | clean | clean |
| Clock skew, port skew | port registers within 5% of the period | 20.1 ps, 7.6 ps | 20.1 ps, 7.6 ps | 20.8 ps, 10.4 ps | 21.2 ps, 10.9 ps | 13.2 ps, 6.4 ps | 13.2 ps, 6.4 ps | 22.8 ps, 9.1 ps |
| Cells | 100,000 at most; derivative 70,000 | 56,789 synthesized, 65,837 routed | 65,837 routed | 57,429, 66,538 | 58,319 (patched RTL), 66,538 routed | 37,866, 43,541 | 43,541 routed | 56,756, 65,778 |
| Hold buffers | no limit | 4,561 | the same | 4,351 | the same | 2,555 | the same | 4,537 |
| Spare cells | the specification's plan | 618 in 22 groups | 113 used (108 gates, 5 flops), 432 left | 618 in 22 groups | 107 used (102 gates, 5 flops), 438 left | 468 in 16 groups | 70 used (66 gates, 4 flops), 343 left | 618 in 22 groups |
| ECO | metal only, frozen items unchanged |  | 0 cells added, moved, resized or removed; 233 nets rewired, 0 others |  | 0 cells changed; 218 nets rewired, 0 others |  | 0 cells changed; 148 nets rewired, 0 others |  |
| Bench, coverage, mutants | all runs, 90% lines and branches | 12 runs, 100%, 99.5%, 26/30 and 16/20; 27/30 and 16/20 with the bench of 24be0d4 | 26/30, 16/20; 27/30, 16/20 | 12 runs at 1.111 ns, 26/30, 16/20; 27/30, 16/20 | 26/30, 16/20; 27/30, 16/20 | 12 runs at two lanes, 26/30, 16/20; 27/30, 16/20 | 26/30, 16/20; 27/30, 16/20 | 12 runs, 27/30, 16/20; 28/30, 16/20 |
| Equivalence | netlists equal to the RTL | pass (155 points of the rtl check rest on random cycles) | pass (156) | pass (166) | pass (157) | pass (105) | pass (103) | pass (156) |

Power and drop rest on the macros' abstract, typical-only views, with the specification's 2.0 and 1.0 mW a macro
added by the sign-off command to their Liberty power, and are estimates.

Open, and listed in the specification's known gaps, the run records and `signoff/pending`:

- The three ECO revisions share only V7, M8, V8 and M9 with their base (aim: V5 and above), because the nets that
  the change reroutes reach M6 and M7 in the base, and the router rebuilds them in whole (again in run 27; three
  attempts listed in run 21).
- The ECO stage reroutes nets that only lose pins instead of trimming them, and finds changed endpoints by random
  patterns alone. Its bound on spare borrowing is one spacing for the whole layout, not one for each group
  (design review GE3).
- In run 27 four mutants of each level's draw of 30 survive (three in the 32-bit memory derivative's) and four of
  the 20 in control logic. Two are in the crossing mend's logic. The core's view of the APB reset held inactive is
  caught by the bench of 24be0d4, which came after the run: every level's function checks at 24be0d4 gave 27 of 30
  (28 in the 32-bit memory derivative) and 16 of 20. The status capture's term for both resets held at 0 survives on
  every level and is argued to change no port output (specification, known gaps). The others are the kinds that
  earlier runs argued or ran alone on the mutated netlist (runs 20, 24 and 26). The new bench case has not run on
  the netlists.
- The bench's random runs play other events at each period (run 18).
- The routed repair's take-back has not been seen followed by a pass (run 15).
- In the 900 MHz grade the worst setup path is now lane 1's divider remainder step (+40.8 ps, was +54.8 ps at
  another path), a gate chain that synthesis built deeper in this netlist, as in the 32-bit memory derivative of
  run 26. It is not steered (run 27).
- The 32-bit memory derivative's lane groups take the clear place nearest the read data when the line to the
  weight registers gives more than 36 um (af6c948). This was set after run 27's netlist put lane 0's group 42.9 um
  away; the rule holds for the placements seen, not by construction. The level has no ECO revision yet, though
  its spare plan is in place.
- In four-state simulation the core's status hold is unknown from power-up until the first status read captures
  it. No copy takes it before then (run 27).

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
