32-bit memory derivative: trials and sign-off
=============================================

The level was built with ``make memory-derivative`` on eight threads in the cached build folder, from the scripts
of faec1e0, and judged by ``signoff run signoff/pvf32.toml``. It took three floorplans to settle the gap between the
halves of a store and the lane spare groups.

Synthesis and the first floorplan
---------------------------------

``make VARIANT=pvf32 synth`` read the block's RTL with the store wrapper's second implementation:

.. code-block:: text

   cells 57209
   macros 21
   cell_area_um2 8427.1
   flops 12761

The block gives 57,222 cells and 8,425.6 um2 with the same flops. The outline follows from the block's frozen cell
area and the same macro area, so the core is the block's 218.16 x 136.08 um at 52.0%. The first floorplan placed
the halves 4.33 um apart (two halos). The plan's review (design review, P1 to P16) then found, from that floorplan's
log and DEF, that the accumulator's near half covered 14 of the block's south pins (P3) and that a lane spare group
could not fit the 30.5 um north channel (P6). ``MACRO_PAIR_GAP`` went to 1.08 um before the trial placement ran,
which moves the accumulators' near halves east of the last pins and widens the north channels to 37.0 um.

Placement
---------

The trial placement at 95cdb18 failed one item of the floorplan check:

.. code-block:: text

   floorplan spare_cells        FAIL  1: lane 0 group 41.2 um from its sorted store's read data

Lane 0's ``u_fit.weight`` registers were placed in the north channel at (49.2, 100.1) um, 9.9 um from the sorted
store's near half. A 20 um wide group box that keeps 8 um from every macro has only 1 um of play across a 37 um
channel, so no point on the line from the read data to the registers was clear, and the group fell back to the
nearest clear place beside the channel, (40.3, 100.0) um. The read data's pins are on the far half, 9.45 um further
east than in the block, which made 41.2 um of it. A lane group's box now stands on end in this level
(``SPARE_LANE_BOX``, 12 by 20 um, the same area), and the group went to (44.3, 100.0) um. All seven items then
passed:

.. code-block:: text

   floorplan utilization        PASS  core 218.16 x 136.08 um, sized for 52.0%, placed 56.8% (cells, taps and macros)
   floorplan macros             PASS  21 macros for 12 roles in 3 slices of 72.72 um, by role and orientation
   floorplan pins               PASS  236 pins: track west and vertex east within 46.32 to 98.40 um, the rest in the south channels
   floorplan spare_cells        PASS  22 groups, 15 spread points, nearest to a macro 9.0 um

The placed worst path is the block's, from ``u_cfg_sync``'s window registers into ``u_edges.union_linked``, now
in lane 0: +1.5 ps against the block's +14.6 ps on the same path in lane 2. The find loop keeps +212.0 ps (block
+223.1) and the accumulate loop +167.6 ps (block +224.9).

Global and detailed route
-------------------------

Global route had no overflow. We counted the routed wiring in three gaps and over their near halves from the final
DEF: a gap carries 55 to 81 M5 segments (56 to 91 um of its 22 tracks of 42 um, under 10%), and each near half
884 to 1,179 um of M6, about a third of its free tracks. Detailed route ended with no violation.

.. code-block:: text

   global_route_overflow 0
   global_route_before_repair setup_wns_ps 21.4 setup_tns_ps 0.0 hold_wns_ps -1.4
   global_route_after_repair setup_wns_ps 37.3 setup_tns_ps 0.0 hold_wns_ps 12.1
   detailed_route_violations 0
   routed_extracted setup_wns_ps 41.9 setup_tns_ps 0.0 hold_wns_ps 14.9

The routed level has 65,987 cells, 4,421 of them hold buffers (block 4,053, plan at most about 4,500) and 701 clock
buffers (block 682).

Sign-off
--------

``signoff run signoff/pvf32.toml`` on eight threads passed every check but ``record``, which has no row to compare
before a first run with ``--record``. That run followed on the same build (41 minutes, beside the rebuild of the
other six levels) and wrote the level's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 706 s
   PASS  bench        16 of 16 items passed, 784 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  power        4 of 4 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  ir           2 of 2 items passed, 2770 s
   PASS  mutants      2 of 2 items passed, 2861 s
   figures: bench_event_interval_cycles=480 bench_latency_cycles=1536 bench_truncated_events=0 synth_cells=57188
     die_area_um2=32822 core_area_um2=29687 cell_area_um2=10228 wire_length_um=4.0896e+05 power_mw=83.781
     period_ns=1.25 setup_slack_ns=0.053047 hold_slack_ns=0.014765 ...
   SIGNOFF PASS pvf32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is worst at the parent arrays, as in the block (VDD 1.7144% at lane 2's, VSS 1.7511% at lane 1's), not
at the store halves. The plan's estimate of 83 to 84 mW held (83.78 mW, of it 75.38 mW in the macros), and the
drop came out under the 2.1% that scaling by the total current gave, as the plan expected from where the new
current is. No grid change was made.

For the margin at the other reading of the macro power (design review, P12), ``signoff run --only power,ir`` ran on
the same build with a copy of the configuration whose limits give 2.0 mW for each half, outside the project:
101.8 mW on the workload, and a drop of 1.8276% on VDD and 1.867% on VSS, still at the parent arrays and under 2%.

The worst setup path at SS is now in the divider, ``u_divide.shift_z[15]`` to ``remainder_z[16]`` in lane 0, at
+53.0 ps. In the flow's report the divider's remainder step has +46.7 ps against the block's +119.9 ps, and the
fit's multiplier stage +46.5 ps against +81.1 ps. Neither path touches a store. We compared the divider's worst
flow path at SS on both routed layouts. The split's netlist takes another gate structure for the same remainder
step: 26 stages with a majority-gate carry chain, arriving at 1,351.8 ps, against 24 stages arriving at 1,292.5 ps in
the block, with the same 1 to 3 fF on each stage and the clock 5 ps later at both ends. The loss comes from
synthesis, not from the floorplan. The divider's cells stand where the block's do (lane 1's between x = 102.8 and
127.3 um, against 105.4 and 129.2 um). The fit's multiplier stage, from ``weight`` to the products, is alike: 26
stages arriving at 1,356.3 ps against 29 stages at 1,290.8 ps in the block, on less load in all (64.8 against
72.7 fF). Synthesis maps the same RTL to other gates when the design around it differs, so these two paths move
from one level to another. We did not try to steer it.

Mutants: the draw caught 29 of 30 (one proved equivalent) and 16 of 20 in control logic. The five survivors are
the block's kinds (the first output word gate's clock inverted, ``slot_time`` loaded on every hand-off word, and
the open-component slot clear at ``pvf_fit.sv`` line 215 for three fields). Coverage is 100% of lines and 99.49% of
branches.

The five survivors were then run one by one as in runs 20 and 24, on a copy of the sign-off's mutated netlist. The
bench was built once with the team's simulator, with the command's own source list and options, and each draw was
selected by ``+signoff_mutant=N`` (150 selects none) in the twelve runs of the level's design file and the first
millisecond of ``status_truncated`` and ``status_dropped``, all with ``+verilator+rand+reset+1``. Every log with a
survivor selected equals the log with none, byte for byte, and the twelve logs with none equal the command's own
repeat logs apart from the simulator's lines. Draws 0 and 1, which the command caught, fail here too (0 in all
fourteen runs, 1 in ``test=cuts`` as in the command), so the selection works. Draw 0's ``both_resets`` log fails at
the same times as the command's, with other counts in its error lines, which we did not explain. Not run: the status
runs in full, gate-level runs of the survivors and any formal proof of the five.

The project's own checks ran on the same build (``MEMORY_DERIVATIVE_OWN_CHECKS``), each passing:

.. code-block:: text

   xprop: PASS, control outputs known on every edge for 1938 core cycles after reset      (RTL and routed netlist)
   scan-shift: PASS, every chain returned its pattern after its length
   vt_share slvt      PASS  0.00% (0 of 65987 standard cells), limit 28%
   pin_order edges  PASS  236 pins in build/pvf32/views/pvf_top.pins, each on its specified edge
   pin-order-base: PASS, build/pvf32/views/pvf_top.pins equals build/base/views/pvf_top.pins
   floorplan spare_cells        PASS  22 groups, 15 spread points, nearest to a macro 9.0 um

The hand-off views under ``build/pvf32/views`` are those of the block: GDS, abstract LEF, Liberty at the slow and
fast corners, routed netlist, SPEF at both corners, the SDC of both modes and the pin order file. We compared the
abstract LEF with the block's: the same size, 226.8 by 144.72 um, and all 238 pin entries, supply pins included,
equal text for text.

The level's final DEF has the sha256 22c0aae6 (first eight digits). After b34f7a9, which changed a comment of the
macro placement, ``make`` and ``make memory-derivative`` ran the floorplan stage of both again, and nothing after it:
the block's DEF is still ae0e909a and the level's 22c0aae6.

The check of the gap between a store's halves had not been seen to fail. ``make VARIANT=pvf32 pair-gap-selftest``
(added after the run, now among the level's own checks and in CI) moves lane 1's accumulator near half 2.16 um west
on the placed database, and the check fails as it should:

.. code-block:: text

   floorplan macros             FAIL  1: lane 1 u_accum: u_hi stands 3.250 um from u_lo, not 1.08 um further into the slice

``make VARIANT=pvf32 power_sources`` wrote the block's feed point file again from this level's routed layout,
and ``git status`` showed it unchanged.

The released levels
-------------------

The macro placement, the spare groups and the floorplan check now take a store in halves, the macro derate names
both store macros, and the place stage's stamp holds ``SPARE_LANE_BOX``. The other six levels were built again in
the cached build folder with these scripts (``make``, ``make eco``, ``make grade``, ``make grade-eco``, ``make
derivative``, ``make derivative-eco`` on four threads). Every stage whose inputs changed ran again, and each final
DEF is byte for byte release 1.5's: ae0e909a, d9bb3b21, 0a9fc2fa, 6554de76, b2982f70 and 60dcb9aa.

Before and after
----------------

The block's figures are run 11's and, for paths by group, ``make path_groups`` on release 1.5's base layout. The
derivative's are from the runs above, its paths by group from ``make path_groups`` and its tree from ``make
clock_report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - 32-bit memory derivative
   * - macros, macro area
     - 12, 7,022.4 um2
     - 21, 7,022.4 um2
   * - north and south channels, gap between halves
     - 39.22 and 47.58 um, none
     - 37.00 and 46.45 um (lane 0), 1.09 um
   * - utilization: sized, placed (check)
     - 52.0%, 56.6%
     - 52.0%, 56.8%
   * - cells at synthesis, routed cells (taps and fill aside)
     - 57,210, 65,525
     - 57,209, 65,987
   * - setup, func, SS / TT / FF (sign-off)
     - +80.5 / +245.9 / +285.6 ps
     - +53.0 / +234.8 / +275.9 ps
   * - hold, both modes, SS / TT / FF (sign-off)
     - +38.7 / +22.3 / +14.2 ps
     - +39.7 / +23.8 / +14.8 ps
   * - find loop, read data to read address (flow)
     - +209.0 ps
     - +197.9 ps
   * - accumulate loop (flow)
     - +189.2 ps
     - +179.1 ps
   * - raw store inputs, read (flow)
     - +295.0, +909.5 ps
     - +368.1, +911.4 ps
   * - sorted store inputs, read into ``weight`` (flow)
     - +237.6, +905.9 ps
     - +234.0, +910.3 ps
   * - accumulator inputs, read (flow)
     - +365.6, +868.5 ps
     - +370.6, +868.0 ps
   * - worst store input hold at FF (flow)
     - +25.5 ps, raw store ``wd_in[25]``
     - +27.7 ps, sorted store ``u_hi`` ``addr_in[1]``
   * - hold buffers, clock buffers
     - 4,053, 682
     - 4,421, 701
   * - ``core_clk`` insertion at SS, min / mean / max, skew
     - 191.0 / 200.6 / 214.5 ps, 23.5 ps
     - 201.1 / 207.7 / 220.4 ps, 19.4 ps
   * - macro clock pins at SS, ``u_lo`` after ``u_hi``
     - none
     - from 0.4 ps earlier to 3.4 ps later
   * - port skew at SS (sign-off)
     - 14.1 ps
     - 5.7 ps
   * - SLVT share
     - 0%
     - 0%
   * - power on the workload, macros
     - 63.1 mW, 54.8 mW
     - 83.8 mW, 75.4 mW
   * - static IR drop, VDD and VSS
     - 1.5956%, 1.5953%
     - 1.7144%, 1.7511%

Continuous integration
----------------------

``.ci/run`` with an empty HOME and four threads, on a clean clone with nothing else running on the 15-core
machine, exit 0 both times:

.. list-table::
   :header-rows: 1

   * - Commit
     - Branches
     - Minutes
   * - 9af9c65
     - two, the block's with three early passes in a row
     - 37.2
   * - a48b50c
     - five, one for each layout level's early pass
     - 15.6
   * - 180b298
     - the same five (later commits change a comment and records)
     - 13.3
   * - 545d33c
     - the same five, with the pair-gap self-test
     - 12.3

Each early pass of the sign-off command took about eight minutes, most of it in its single-threaded constraint
audit at each corner, so three in one branch set its length.

Not run on this level: the hold trial and the other trials of the ECO stage (the level has no ECO revision), and
a second seed of the mutant draw.
