# Cordierite-PVF

Cordierite-PVF is the primary-vertex finder of a Level-1 track-trigger correlator ASIC. It takes a stream of
tracks, one event of up to 256 tracks at a time, groups tracks that lie close in z and time into vertices, and
sends the eight vertices with the highest summed weight to the global trigger in a fixed slot 1,536 cycles after
each event's first track. It is one flat block in ASAP7 at 800 MHz, with three lanes of four SRAM macros each
(twelve in all) and about 64,000 standard cells after layout.

<img src="doc/images/pvf_layout.png" width="480" alt="Routed layout of the base revision">

The routed base revision of run 09, drawn by `make picture` (lane slices west to east, track stores on the north
edge, parent arrays and accumulators on the south edge). The ECO revision of run 10 is drawn by `make eco-picture`
in [doc/images/pvf_eco_layout.png](doc/images/pvf_eco_layout.png), with a ring on each cell that the change added:
beside the three sorted stores, at the APB registers and along the enable's net.

## Status

Both revisions are signed off. `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit f982d70 built
the base revision and then the ECO revision, and ended **SIGNOFF PASS** for `pvf-base` (28 checks) and for
`pvf-eco` (29 checks, the frozen check included), with every one of the project's own checks passing on both
(runs 09 and 10 in `runs/`). The table gives each target of the specification against those runs.

| Target (specification) | Limit | Base revision (run 09) | ECO revision (run 10) |
|---|---|---|---|
| Clock | 800 MHz, 1.25 ns | 1.25 ns in func, 10 ns in shift | the same |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +67.3 ps (func), +923.8 ps (shift) | +67.0 ps (func), +925.5 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +3.8 ps, worst of both modes and all corners | +3.8 ps |
| Track input | 810 ps in, 810 ps out on ready | met at every corner | met at every corner |
| Vertex output | 560 ps out | met at every corner | met at every corner |
| APB | 4 ns in and out | met at every corner | met at every corner |
| Throughput | one event every 480 cycles at most | 480 (`test=workload`) | 480 |
| Fixed latency | list leaves 1,536 cycles after the first track | 1,536 for every event | 1,536 |
| Truncated events in the workload | 0 | 0 | 0 |
| Static IR drop, each rail | 2% | VDD 1.60% (11.2 mV), an estimate on abstract macros | VDD 1.60% |
| SLVT share | at most 28% of cells | 0% (`make vt_share`) | 0% |
| Outline (die_area_um2 goal) | 32,400 to 33,200 um2, about 1.6:1 | die 226.80 x 144.72 um = 32,822 um2, core 218.16 x 136.08 um | the same, frozen |
| Signal layers | M1 to M7, supply M8 and M9 | signals M2 to M7, supply up to M9 | the same |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS clean | 0 markers judged, LVS clean |
| Clock skew and port skew | port registers within 30 ps of the mean | skew 20.5 ps, port skew 11.9 ps | skew 19.7 ps, port skew 11.8 ps |
| Cells | about 50,000 planned, 100,000 at most | 57,210 at synthesis, 63,348 routed | 57,250 at synthesis, 63,462 routed |
| ECO size | at most 400 cells added or moved | | 118 added, 0 moved, 0 resized, 4 removed |
| ECO frozen items | clock tree, placement, pins, pin order, outline | | unchanged but the five new flops and four removed gates, each listed |
| Testbench, coverage, mutants | all runs pass, 90% lines and branches | 12 runs pass, 100% lines, 99.5% branches, 28 of 30 and 16 of 20 mutants | 12 runs pass, 100%, 99.5%, 28 of 30 and 16 of 20 |
| Equivalence | netlists equal to the RTL | equiv and rtl pass | equiv (to the resynthesized patched RTL) and rtl pass |

Power on the workload is 63.2 mW in both revisions, of which 54.8 mW is the macros. The command adds the
specification's 2.0 and 1.0 mW for each macro to what the macros' Liberty already gives, so the IR figure rests on
about twice the specified macro power. Figures on the macros rest on their abstract, typical-only views and are
estimates.

RTL freeze: the RTL was frozen at commit 1ddcb06 with three lanes (`NUM_LANES` = 3). One change followed, named by
a failing test (`test=test_mode`): the clock gates' test enable is `scan_en` since commit 36a27f5. The ECO revision
is that RTL with the patch in `eco/`.

What stays open is listed in the specification's known gaps: six mutants that no port can show (each argued
there), dropped counts checked as a range, and the long status runs, which run outside the sign-off
(`make bench-long`). Hold at FF has 3.8 ps of margin in both revisions.

## Release 1.0

Release 1.0 is commit e33844d. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it built both
revisions and ran the sign-off command's release bars on each, with nothing open:

| Revision | Configuration | Verdict |
|---|---|---|
| base | `signoff/pvf.toml` | SIGNOFF PASS pvf-base: 29 passed, the record check included |
| ECO | `signoff/pvf_eco.toml` | SIGNOFF PASS pvf-eco: 30 passed, frozen and record included |

Every own check passed on both revisions in that run, and the target ended with exit 0. The figures in the
targets table are those of runs 09 and 10, which the release run matched within the record's 2%. The one later
commit that touches a script (f789669, the ECO stage's placement as one procedure) leaves the ECO revision's final
DEF byte for byte the same. `.ci/run` passed on a fresh clone of e33844d with an empty HOME in 10.3 minutes on
four threads.

Closed: every target of the specification in both revisions, the ECO within its 400-cell budget, and the bench
gaps of the short event behind a cut one, the content of a cut list, `test_mode` in traffic, and the status
counters' saturation and wrap. Open: the points of the specification's known gaps named above.

## Building and checking

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing, GDS and the hand-off views under `build/base/views` |
| `make eco` | the base revision, then the ECO revision from its patch and routed database, views under `build/eco/views` |
| `make ci` | the test command: `.ci/run` installs what it needs and calls it |
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command on each and the project's own checks on each |
| `make bench` | the testbench alone, as the sign-off runs it |
| `make bench-quick`, `make bench-long` | the bench's runs on the team's simulator, and the long status-counter runs |
| `make path_groups` | worst path of each loop and interface at SS setup and FF hold |
| `make xprop`, `make scan-shift`, `make equiv` | the four-state reset check, the scan shift check, equivalence |
| `make vt_share`, `make pin_order`, `make clock_report` | SLVT share, pin order file, skew and insertion delay |

`build/` is best made a link to a cache folder. Every stage is redone when the content of its inputs changes.

The project needs the sign-off command `signoff`, which judges the base revision from `signoff/pvf.toml` and the
ECO revision from `signoff/pvf_eco.toml`. The team's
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
| `eco/` | the patch of the late change (RTL, model, testbench, documents) |
