# Cordierite-PVF

Cordierite-PVF is the primary-vertex finder of a Level-1 track-trigger correlator ASIC. It takes a stream of
tracks, one event of up to 256 tracks at a time, groups tracks that lie close in z and time into vertices, and
sends the eight vertices with the highest summed weight to the global trigger in a fixed slot 1,536 cycles after
each event's first track. It is one flat block in ASAP7 at 800 MHz, with three lanes of four SRAM macros each
(twelve in all) and about 64,000 standard cells after layout.

<img src="doc/images/pvf_layout.png" width="480" alt="Routed layout of the base revision">

The routed base revision, drawn by `make picture` (lane slices west to east, track stores on the north edge, parent
arrays and accumulators on the south edge).

## Status

The base revision is signed off: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit ce32c17
ended **SIGNOFF PASS** with 28 checks passed and the figures recorded, and every one of the project's own checks
passed after it (run 08 in `runs/`). The table gives each target of the specification against that run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 800 MHz, 1.25 ns | 1.25 ns in func, 10 ns in shift | run 08 |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +69.8 ps (func), +859 ps (shift) | run 08 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.1 ps, worst of both modes and all corners | run 08 |
| Track input | 810 ps in, 810 ps out on ready | met at every corner | run 08 |
| Vertex output | 560 ps out | met at every corner | run 08 |
| APB | 4 ns in and out | met at every corner | run 08 |
| Throughput | one event every 480 cycles at most | 480 | run 08, `test=workload` |
| Fixed latency | list leaves 1,536 cycles after the first track | 1,536 for every event | run 08, `test=workload` |
| Truncated events in the workload | 0 | 0 | run 08 |
| Static IR drop, each rail | 2% | VDD 1.60% (11.2 mV), VSS 1.59%, an estimate on abstract macros | run 08 |
| SLVT share | at most 28% of cells | 0% (LVT 10.0%, RVT 90.0%) | `make vt_share`, run 08 |
| Outline (die_area_um2 goal) | 32,400 to 33,200 um2, about 1.6:1, long side east-west | die 226.80 x 144.72 um = 32,822 um2, core 218.16 x 136.08 um (1.60:1) | run 08 |
| Starting utilization | 52% | 52.0% at synthesis, 57.9% routed with taps | `check_floorplan` in the CI run of run 07, and run 08 |
| Signal layers | M1 to M7, supply M8 and M9 | signals M2 to M7, supply up to M9 | run 08 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS clean | run 08 |
| Clock skew and port skew | port registers within 30 ps of the mean | skew 23.8 ps, port skew 11.9 ps, insertion 210 ps mean at SS | run 08 |
| Cells | about 50,000 planned, 100,000 at most | 57,106 at synthesis, 63,837 routed | run 08 |
| Testbench, coverage, mutants | all runs pass, 90% lines and branches | 11 runs pass, 100% lines, 99.0% branches, 28 of 30 and 16 of 20 mutants caught | run 08 |
| Equivalence | netlists equal to the RTL | equiv and rtl pass | run 08 |

Power on the workload is 63.2 mW (run 08), of which 54.8 mW is the macros. The command adds the specification's 2.0 and
1.0 mW for each macro to what the macros' Liberty already gives, so the IR figure rests on about twice the
specified macro power. Figures on the macros rest on their abstract, typical-only views and are estimates.

RTL freeze: the RTL is frozen at commit 1ddcb06 with three lanes (`NUM_LANES` = 3), 57,118 cells at synthesis
and the outline above. Later RTL changes need a reason from a report, a review or a failing test.

The late change (weight saturation) is not started, so its revision has no layout or sign-off yet.

## Building and checking

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing, GDS and the hand-off views under `build/base/views` |
| `make ci` | the test command: `.ci/run` installs what it needs and calls it |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make bench` | the testbench alone, as the sign-off runs it |
| `make xprop`, `make scan-shift`, `make equiv` | the four-state reset check, the scan shift check, equivalence |
| `make vt_share`, `make pin_order`, `make clock_report` | SLVT share, pin order file, skew and insertion delay |

`build/` is best made a link to a cache folder. Every stage is redone when the content of its inputs changes.

The project needs the sign-off command `signoff`, which judges the block from `signoff/pvf.toml`. The team's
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the checks, and their deliberate bad cases |
