Two-lane derivative: trials
===========================

The derivative's trial synthesis, placement and routing ran at commit 2cb1705, with ``make VARIANT=pvf2lane`` on
eight threads, before its plan was reviewed. They gave the cell area from which the outline is derived, and the
first sign of where the derivative stands against the block.

Synthesis
---------

``make VARIANT=pvf2lane synth`` read the frozen RTL with ``PVF_NUM_LANES=2`` from the derivative's design file:

.. code-block:: text

   cells 38324
   macros 8
   cell_area_um2 5690.1
   flops 8684

That is 67.5% of the block's 8,425.6 um2, a little over two thirds, as the track input, the APB registers and the
synchronizers do not shrink with the lanes. The three-lane netlist synthesized after the define came in is byte
for byte that of the release 1.2 run (sha256 a2c2eb8f).

Floorplan and placement
-----------------------

The first floorplan stopped in the pin script, which had one south channel for each of three pin groups. With two
lanes the east channel now takes the scan data pins beside the clock, reset and test pins. Placement then stopped
in the spare script, which named lanes 0 to 2. The lane groups, the floorplan check and the spare plan now follow
``LANES``. The check then failed twice on the placed trial:

.. code-block:: text

   floorplan macros             FAIL  2: g_lane\[0\].u_lane.u_accum.u_ram is not at its slice's east side (93.89, not 93.96); ...
   floorplan spare_cells        FAIL  1: 10 spread points, fewer than 12

The first is the macro placement's own rule. Lane 0's east macros stand back to back with lane 1's west macros,
and their full-height M4 obstructions need the 0.072 um wide-metal spacing, so the placement gives up one site
more than snapping alone. In the block the snapped edges happened to fall within the check's 0.06 um. The check
now allows one site and the spacing for an east macro with a slice beyond it, and nothing more. The second is the
smaller core, which holds 10 points of the 36 x 34 um spread grid clear of the macros. The minimum is now a
setting, 12 for the block and 8 for the derivative (two thirds of the area). All seven items then passed:

.. code-block:: text

   floorplan utilization        PASS  core 179.28 x 112.32 um, sized for 51.5%, placed 56.3% (cells, taps and macros)
   floorplan macros             PASS  8 macros in 2 slices of 89.64 um, by role and orientation
   floorplan scan_chains        PASS  8 chains of 1227, 1227, 1227, 1228, 1227, 1227, 1228, 101 flops, domains apart
   floorplan spare_cells        PASS  16 groups, 10 spread points, nearest to a macro 8.7 um

Placed setup at SS, with scan, clock gates, OCV and uncertainty in, was +82.3 ps (the block placed at +14.6 ps),
so the trial went on to routing.

Routing
-------

``make VARIANT=pvf2lane final`` took the trial through the clock tree, routing and fill in about six minutes:

.. code-block:: text

   global_route_overflow 0
   global_route_after_repair setup_wns_ps 67.6 setup_tns_ps 0.0 hold_wns_ps 12.0
   detailed_route_violations 0
   routed_extracted setup_wns_ps 68.3 setup_tns_ps 0.0 hold_wns_ps 13.9
   cells 43917 cell_area_um2 6898.6 hold_buffers 2679 clock_buffers 468

``signoff run signoff/pvf2lane.toml --only logic,timing,layout,decks,project`` on that layout passed slack (36
of 36, +80.2 ps setup at SS, +13.8 ps hold at FF), clocks (skew 13.8 ps, port skew 6.9 ps), electrical,
equivalence, rtl, drc, lvs, grid and routing, and the die goal (22,730.8 um2). The power and IR checks and the
bench goals failed, as the bench was still the three-lane one: the workload on the final netlist stopped at
the first event start after 720 cycles ("trk_ready 0 between events, expected 1").

To see the drop before the bench was ready, a scratch copy of the bench with only the scoreboard's lane count set
to 2 ran the command's power and IR checks on the same layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 300 s
   PASS  ir           2 of 2 items passed, 483 s
   drop/VDD: 1.628 % (at most 2), 11.4 mV at g_lane[1].u_lane.u_parent.u_ram (98.14, 18.24)
   drop/VSS: 1.6499 % (at most 2), 11.5 mV at g_lane[1].u_lane.u_parent.u_ram (98.14, 18.24)
   figures: power_mw=42.38

As in the block, the drop is set inside a parent array, so the two fewer rows of VSS bumps cost little. That copy
of the bench was not committed, and these two figures are not a sign-off of the derivative.

Not checked here
----------------

The bench, coverage and mutants at two lanes, the project's own checks other than the floorplan check, and the
base revision's and the grade's rebuild with the generalized scripts. The base revision's final DEF was rebuilt
at 2cb1705 and is byte for byte the release 1.2 run's (sha256 ae0e909a). The grade's rebuild is in the
derivative's sign-off record.
