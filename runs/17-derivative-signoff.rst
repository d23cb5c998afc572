Two-lane derivative: sign-off
=============================

The derivative's layout is the routed trial of run 16, built with ``make derivative`` from the scripts of commit
2cb1705; no later commit changed a stage input of the derivative, so the stages were not run again. The bench
that judges it is commit 2785179's, in which the scoreboard and the reference model take the lane count from the
same define as the RTL. ``signoff run signoff/pvf2lane.toml --record`` on eight threads passed every check in 16
minutes and wrote the derivative's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 322 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  power        4 of 4 items passed, 456 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 943 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_event_interval_cycles=720 bench_latency_cycles=1536 bench_truncated_events=0 synth_cells=38316
     die_area_um2=22731 core_area_um2=20137 cell_area_um2=6898.6 power_mw=42.38 setup_slack_ns=0.080221
     hold_slack_ns=0.013799 ...
   SIGNOFF PASS pvf2lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage is 100% of lines and 99.49% of branches. The mutant draw at two lanes caught 28 of 30 over all modules
and 16 of 20 in control logic. Its six survivors are the block's five kinds at other draw numbers (the clock of
lane 0's first output word gate inverted, ``scatter_word[6]``, ``slot_time`` loaded on every hand-off word, and
two of the open-component fields written in a cycle in which the slot closes), and draw 102, a constant bit of
``pvf_select``'s list clear inverted for lane 0's ``entry_count``. A cleared entry is invalid, and an invalid
entry's count is never read, since a valid entry takes its count from an offer or from a valid neighbour. The
survivors were argued from the RTL, not run one by one on the mutated netlist.

The project's own checks ran on the same build (``DERIVATIVE_OWN_CHECKS``), each passing:

.. code-block:: text

   xprop: PASS, control outputs known on every edge for 1938 core cycles after reset      (RTL and routed netlist)
   scan-shift: PASS, every chain returned its pattern after its length                     (routed database)
   vt_share slvt      PASS  0.00% (0 of 43917 standard cells), limit 28%
   pin_order edges  PASS  236 pins in build/pvf2lane/views/pvf_top.pins, each on its specified edge
   floorplan spare_cells        PASS  16 groups, 10 spread points, nearest to a macro 8.7 um

``make clock_report`` wrote the tree's figures, and the floorplan check passed all seven items (run 16). The
hand-off views under ``build/pvf2lane/views`` are the GDS, abstract LEF, Liberty at the slow and fast corners,
routed netlist, SPEF at both corners, the SDC of both modes and the pin order file.

The released levels
-------------------

With the generalized scripts and bench the released levels were built again in the cached build folder. The base
revision's synthesized netlist and final DEF, the ECO revision's final DEF and the grade's final DEF are each
byte for byte those of the release 1.2 run (sha256 ae0e909a, fc92661f and 0a9fc2fa). The grade's floorplan,
placement, repair and finish stages ran again, since their scripts had changed, and its repair stage again
swapped nothing. At three lanes the generalized bench passes every run, and its logs equal the previous bench's
but for two printed lines (commit 2785179).

Before and after
----------------

Run 11 is the release 1.1 base revision at 1.25 ns, with the figures given in run 14. The derivative's sign-off
figures are from the run above, its paths by group from ``make path_groups`` with the flow's extraction, and its
tree from ``make clock_report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, three lanes
     - Derivative, two lanes
   * - die, core
     - 226.80 x 144.72 um (32,822 um2), 218.16 x 136.08 um
     - 187.92 x 120.96 um (22,731 um2), 179.28 x 112.32 um
   * - utilization: sized, placed (check), routed (sign-off)
     - 52.0%, 56.6%, 58.3%
     - 51.5%, 56.3%, 57.9%
   * - cells at synthesis, routed cells (taps and fill aside)
     - 57,210, 65,525
     - 38,316, 43,917
   * - cell area
     - 10,181.7 um2
     - 6,898.6 um2
   * - setup, func, SS / TT / FF (sign-off)
     - +80.5 / +245.9 / +285.6 ps
     - +80.2 / +224.9 / +271.4 ps
   * - setup, shift, SS / TT / FF (sign-off)
     - +817.5 / +958.9 / +1,035.9 ps
     - +946.2 / +1,047.7 / +1,105.6 ps
   * - hold, both modes, SS / TT / FF (sign-off)
     - +38.7 / +22.3 / +14.2 ps
     - +37.2 / +21.1 / +13.8 ps
   * - parent array read data into ``u_unionfind.second_valid`` (flow)
     - +62.1 ps
     - +68.3 ps
   * - find loop, read data to read address
     - +209.0 ps
     - +224.5 ps
   * - accumulate loop
     - +189.2 ps
     - +228.3 ps
   * - the fit's multiplier stages (``weight`` to the products)
     - +81.1 ps
     - +87.9 ps
   * - the dividers' remainder step
     - +119.9 ps
     - +122.7 ps
   * - track input port to capture, capture to the lanes
     - +158.1 ps, +209.7 ps
     - +136.9 ps, +164.6 ps
   * - ``trk_ready`` output, vertex output
     - +142.2 ps, +253.7 ps
     - +155.8 ps, +261.9 ps
   * - APB to core, core to APB (bound one period)
     - +920.1, +810.6 ps
     - +930.5, +946.6 ps
   * - hold buffers, clock buffers
     - 4,053, 682
     - 2,679, 468
   * - ``core_clk`` insertion at SS, min / mean / max, skew
     - 191.0 / 200.6 / 214.5 ps, 23.5 ps
     - 181.0 / 185.9 / 192.5 ps, 11.6 ps
   * - ``core_clk`` insertion at FF, min / mean / max, skew
     - 107.6 / 117.6 / 127.2 ps, 19.6 ps
     - 100.9 / 108.5 / 114.4 ps, 13.5 ps
   * - clock skew, port skew (sign-off)
     - 24.1 ps, 14.1 ps
     - 13.8 ps, 6.9 ps
   * - SLVT, LVT share of cells
     - 0%, 8.49%
     - 0%, 8.31%
   * - power on the workload, leakage, macros
     - 63.1 mW, 1.56 mW, 54.8 mW
     - 42.4 mW, 1.04 mW, 36.6 mW
   * - static IR drop, VDD and VSS
     - 1.5956%, 1.5953%
     - 1.628%, 1.650%

The derivative's leakage and macro power are summed from the power check's instance table, with the
specification's 14.0 mW for the eight macros added as the command adds it. The worst setup path is the block's,
now in lane 1. The track input's two groups have 21 and 45 ps less slack than in the block, and the cause was not
traced, as both keep over 130 ps. The plan's power estimate (42 mW) held, and its drop estimate of about 1.6% on
each rail held within 0.05 points.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran in a fresh clone of commit 2446353 with an empty build folder,
on eight threads. It built the base revision, the ECO revision, the grade and the derivative, and judged each
with the release bars. Every recorded figure came out equal to ``runs/signoff.csv``, and the four final DEFs are
byte for byte those above (base, ECO and grade as in release 1.2, the derivative as in run 16):

.. code-block:: text

   SIGNOFF PASS pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pvf2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: exit 0
   real	95m45.807s

Every own check passed on each level, and each self-test failed on its bad case as it must. Each level's mutant
draw caught 28 of 30 and 16 of 20, and on the grade ``test=isolated`` caught draw 101 with the fixed case of run
18. ``.ci/run`` passed on a fresh clone of 2446353 with an empty
HOME in 17.8 minutes on four threads, the derivative's branch beside the block's (the same CI run one step at a
time took 22.4 minutes on a clone of 774d83f).

Commits 7dfc3b7 and f8c7d88 then tidied the scripts: one generator for the grade's and the derivative's design
files (both byte for byte as before), a content stamp that stops on a missing input, the design file's defines
for the equivalence reference, and the four-state and equivalence checks stopping on an unread design file. No
stamp changed, and the release run was repeated in a fresh clone of f8c7d88 with the same result: SIGNOFF PASS for
pvf-base (29), pvf-eco (30), pvf900 (29) and pvf2lane (29), every recorded figure equal, the four final DEFs
byte for byte those above, every own check passing, exit 0, in 95.2 minutes. ``.ci/run`` on a fresh clone of
f8c7d88 passed in 20.9 minutes on four threads, beside that run.
