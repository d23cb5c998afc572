The grade's ECO plan and the spare reach bound
==============================================

Before the ECO stage ran on the 900 MHz grade, the plan's figures were made from the grade's released layout, and
the borrowing of spares across groups (design review M8) got its bound. Commits bc1c926 (bound) and e42c3f2
(level and plan target), run on the build folder of release 1.4, whose grade DEF is ``0a9fc2fa``.

Plan trial
----------

``make VARIANT=pvf900_eco eco-plan`` synthesized the patched RTL with the grade's settings (58,158 cells, 12,766
flops, 8,532.5 um2, the clock met by synthesis's estimate with 1 ps to spare), ran the cone script alone into
``build/pvf900_eco_plan`` and timed the grade's layout (its repair stage's database and SPEF, the flow's
constraints) at the taps and endpoints of the edits. From ``eco_endpoints.txt`` and ``plan_timing.txt``::

    endpoints compared 14051
    endpoints changed 37
    endpoints new 5
    cone gates 76
    cut nets 12
    cut pairs proved 20
    cut pairs refuted 4
    mapped gates 92
    mapped masters AND2x2:34 AOI21x1:7 INVx1:9 NAND2x1:7 NOR2x1:5 OAI21x1:10 OR2x2:20
    tap_top_layer M6 nets 3
    tap_top_layer M5 nets 17
    tap_top_layer M4 nets 29
    tap_top_layer M3 nets 5
    tap_top_layer M2 nets 1
    summary taps 55 worst_tap_setup_ps 107.9 endpoints_worst_setup_ps 765.1 endpoints_worst_hold_ps 175.5

All four refuted pairs belong to one cone input (``_034984_``). The tightest taps are the three lanes'
``fit_start`` flops (+107.9, +128.3 and +143.5 ps) and two repair buffers (+138.0 and +173.8 ps). The paths of
the grade's layout by group come from ``make VARIANT=pvf900 path_groups`` on the same layout: accumulate loop
+211.8 ps setup and +18.7 ps hold, find loop +154.8 ps, weight to products +60.0 ps, flow worst endpoint
+42.9 ps.

A first timing pass, made by hand with the grade's level name, read the block's database with the grade's SPEF
and reported taps at -301.9 ps with a warning on nearly every net's parasitics. The ``eco-plan`` target takes the
database and SPEF of the same base build.

Spare reach
-----------

The stage now stops when the nearest free spare of a gate's type lies farther from the gate's place than the spare
plan's group spacing, or no spare hold buffer lies within it of the register. The floorplan check of an ECO level
fails on a taken spare farther than that spacing from the mean place of the cells it shares nets with.

.. list-table::
   :header-rows: 1

   * - Level
     - Group spacing (um)
     - Stage, farthest gate from its place (um)
     - Check, farthest spare from its pins (um)
     - Final DEF
   * - ``pvf-eco``
     - 68.4 (lane 2 to the east vertex group)
     - 45.7
     - 42.4 (107 spares)
     - ``d9bb3b21``, unchanged
   * - ``pvf2lane-eco``
     - 63.2 (lane 1 to the east vertex group)
     - 37.7
     - 40.1 (71 spares)
     - ``60dcb9aa``, unchanged

The self-test (``make VARIANT=eco eco-floorplan-selftest``) trades the place of the first gate that the change
took with the free spare of its type farthest from it. On the block ``spare_apb_AND2x2_5`` moved 212.7 um and the
check failed::

    floorplan spare_reach        FAIL  1: spare_apb_AND2x2_5 210.4 um from the pins it connects, beyond the group spacing of 66.6 um

On the derivative it failed at 133.1 um against 62.1 um. The spacing of the failing case is lower than the
table's because the traded cells move their groups' centres, and the check works the spacing out from the layout
it reads. The stage's stop was not seen to act: no change of the
three products needs a spare beyond the spacing.

The plan's figures stand in the specification (late change, "The grade's change").
