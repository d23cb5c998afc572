The grade's ECO revision signed off
===================================

The late change made in metal on the 900 MHz grade, from its released layout (``0a9fc2fa``) and its spares, with
the stage of release 1.4 and the spare reach of run 23. ``make grade-eco`` ran at 97a0cd9, after the plan's review
rows were in, and ``signoff run signoff/pvf900_eco.toml -j 8 --record`` judged it on the same build; d6765da
commits the record rows and adds the level to ``make signoff`` and CI. The grade's own DEF was rebuilt on the way
and came out ``0a9fc2fa`` again.

Stage
-----

The cut and the mapping are the plan's (run 23): 37 changed and 5 new endpoints, 76 cone gates over 12 cut nets,
20 tap pairs proved and 4 refuted (all of ``_034984_``), 92 spare gates. From ``eco_summary.txt``::

    cells_added 0
    cells_moved 0
    cells_resized 0
    cells_removed 0
    spare_gates_used 100
    spare_flops_used 5
    drivers_left_open 1
    nets_rerouted 215
    base slow setup_wns_ps 42.9 setup_tns_ps 0.0 hold_wns_ps 39.1
    eco slow setup_wns_ps 39.7 setup_tns_ps 0.0 hold_wns_ps 39.1
    eco fast setup_wns_ps 243.6 setup_tns_ps 0.0 hold_wns_ps 13.6
    change_endpoints 41 setup_wns_ps 474.9 hold_wns_ps 53.2
    rerouted_base_top_layer M7
    spare_reach group_spacing_um 74.2 farthest_gate_um 40.6
    isolated _011845_ slack_ps 143.5 reach_um 55.0 buffer spare_spread_4_1_BUFx2_0 at 19.8 um
    isolated _015877_ slack_ps 136.2 reach_um 104.7 buffer spare_spread_5_1_BUFx2_0 at 26.9 um
    isolated net534 slack_ps 138.0 reach_um 69.1 buffer spare_spread_0_1_BUFx2_0 at 12.5 um

The 100 spare gates are the 92 mapped gates, three isolation buffers and five drive buffers; with the five flops,
105 cells changed of the 400 allowed. The registers took ``spare_lane0_SDFHx1_0`` to ``spare_lane2_SDFHx1_0``,
``spare_apb_SDFHx1_0`` and ``spare_sync_SDFHx1_0``, as the crossing entry names. The hold estimate of the change's
register inputs was 55.5 ps (routed 53.2 ps), so the hold rule put in no buffer. The taps of ``rebuffer534``
(+138.0 ps before, +82.6 ps after the route), ``rebuffer531`` (+173.8, +127.4) and ``_062038_`` (+228.4, +160.1)
keep the most slack lost of the listed taps, all far above the worst path.

The grade's spacing of groups is 74.2 um, wider than the block's 68.4 um, since the grade placed its groups
from its own placement. That is what GE4 asked to see measured.

Spares by group
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - lanes 0, 1 and 2
     - 20, 20 and 24
     - 82, 82 and 78
   * - APB
     - 20
     - 34
   * - synchronizer
     - 5
     - 22
   * - vertex west and east
     - 0 and 0
     - 34 and 34
   * - 15 spread points
     - 16 (at 9 points)
     - 74

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (run 14)
     - Grade ECO revision
   * - setup at SS, sign-off (goal at least +44.8 ps)
     - +54.8 ps
     - +51.4 ps
   * - setup at SS, flow
     - +42.9 ps
     - +39.7 ps
   * - hold, sign-off
     - +12.9 ps
     - +12.9 ps
   * - static IR drop, worst rail
     - 1.7899%
     - 1.7899%
   * - power on the workload
     - 70.8 mW
     - 70.8 mW
   * - clock skew, port skew
     - 22.3 ps, 9.6 ps
     - 22.3 ps, 9.6 ps
   * - cells synthesized, routed
     - 58,112, 66,936
     - 58,146 (patched RTL), 66,936
   * - wire length
     - 402,549 um
     - 405,441 um

Both worst paths, in the flow and in sign-off, are the grade's own: lane 1's parent array read data
(``rdata_out[5]``) into ``u_unionfind.second_valid``. The change costs it 3.2 ps in the flow and 3.4 ps in sign-off,
and the gap between the two stays 11.7 ps (GE1). ``make VARIANT=pvf900_eco path_groups`` gives the accumulate
loop +210.6 ps (grade +211.8), the find loop +154.8 ps (the same) and the weight-to-product path +57.8 ps
(+60.0).

Masks
-----

``make VARIANT=pvf900_eco eco-layers``::

    layer shapes_removed shapes_added nets
    M5 263 805 136
    M6 45 121 47
    M7 3 0 1
    V5 27 80 47
    V6 2 0 1
    held_unchanged V7 M8 V8 M9
    untouched_nets_rerouted 0

As planned, V5 and M6 change, and one net also loses its M7 wiring, so the grade's ECO revision shares only V7,
M8, V8 and M9 with the grade, as the block's and the derivative's do. The aim of V5 and above is missed for the
cause of runs 19 and 21, and ``masks:pvf900-eco`` stands in ``signoff/pending``. The self-test failed both ways:
M3 held failed, and with one changed net left off the list the comparison reported
``untouched_nets_rerouted 1 _000001_``.

Own checks and the hold trial
-----------------------------

Every own check of an ECO level passed on the build: the reset check on the patched RTL and on the routed
netlist, scan shift through all eight chains, SLVT 0.00%, pin order on its edges and equal to the grade's file,
the clock report (``core_clk`` skew 22.9 ps at SS, port offset 6.0 ps), and the floorplan check::

    floorplan spare_reach        PASS  105 spares taken, farthest 37.6 um from the pins it connects, group spacing 74.2 um

Its self-test failed on both bad inputs (a taken spare left off the list, and ``spare_apb_AND2x2_5`` traded to
203.8 um away). ``make VARIANT=pvf900_eco eco-hold-trial`` at 60 ps, on four threads, put three spare
``HB1xp67`` in front of lane 2's ``weight[9]`` to ``weight[11]`` and passed its routed hold check: the change
endpoints' hold at FF went from 53.2 to 68.2 ps.

Sign-off
--------

::

    PASS  frozen       9 of 9 items passed, 293 s
    PASS  crossings    7 of 7 items passed, 316 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  gatesim      24 of 24 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... setup_slack_ns=0.051437 hold_slack_ns=0.01286 ... eco_cells_changed=0 eco_cells_removed=0 eco_setup_slack_ns=0.051437
    SIGNOFF PASS pvf900-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

22.7 minutes on eight threads. The bench ran its twelve runs and the saturation runs at 1.111 ns, and gate level
on the synthesized and the routed netlist (24 items). Coverage 100% of lines and 99.5% of branches; mutants 28 of
30 and 16 of 20, with six survivors, draws 11, 31, 93, 96, 100 and 109, the block's six.

Mutant survivors
----------------

The six survivors were run one by one as run 20 ran the derivative's. The bench was built once with the team's
simulator on the sign-off's mutated netlist, with the command's own source list and options, and each draw was
selected by ``+signoff_mutant=N`` (150 selects none) in the twelve runs of the level's design file at 1.111 ns and
the first millisecond of ``status_truncated`` and ``status_dropped``, all with ``+verilator+rand+reset+1``. Every
log with a survivor selected equals the log with none, line for line, apart from the simulator's own lines. The
twelve logs with none equal the command's own repeat logs. Draws 2 and 95, which the command caught, fail here too
(2 in ``test=saturation``, 95 in ``test=cuts`` and five more runs), so the selection works.

All six are the block's survivors of the known-gaps table, with the same kinds. The patch changes only the weight
that enters the fit, the APB and synchronizer registers of the enable and the wiring between them, so the code
behind each reason is unchanged. For draw 31 the mutated netlist shows lane 1's sorted store read only at bits 63
to 20, so bit 6 has no load. The reason for draw 11 (a core reset shorter than two periods) was not proved; the
bench's shortest core reset is 40 ns.

Not run: the status runs in full, ``status_truncated`` in full with draws 96, 100 and 109, gate-level runs of the
survivors and any formal proof of the six.
