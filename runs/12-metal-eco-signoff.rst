ECO revision 1.1: weight saturation in metal from the spares
============================================================

The ECO stage (``flow/eco.tcl``, edits from ``scripts/eco_cones.py``) started from the routed, filled database of
the release 1.1 base (run 11) and the synthesized netlist of the patched RTL. It compared the two netlists
endpoint by endpoint on 65,536 random patterns at shared leaves: of 14,051 endpoints the 36 ``weight`` register
inputs and ``apb_prdata[0]`` differ and the five registers of the change are new, as in release 1.0. Their cones
were cut at 13 base nets of equal value, which left 76 of release 1.0's 112 cone gates, and the team's synthesis
mapped those onto the spare types:

.. code-block:: text

   cone gates 76
   cut nets 13
   mapped gates 93
   mapped masters AND2x2:33 AOI21x1:9 INVx1:9 NAND2x1:3 NOR2x1:4 OAI21x1:9 OR2x2:26

Each gate took the nearest free spare of its type and each new register a spare flop of its unit's group. The
stage rewired them and the 42 endpoints, destroyed the wires of the 205 nets whose pins changed, and routed
them incrementally with no violation. It added, moved, resized and removed nothing, and fill stayed in place.
One driver was left with an open output, ``_078026_``, the last gate of the old ``CTRL`` read path.

.. list-table:: Spares used and left
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - lane 0, 1, 2
     - 16, 26, 24 (one flop each)
     - 86, 76, 78
   * - APB registers
     - 18 (one flop)
     - 36
   * - configuration synchronizer
     - 4 (one flop)
     - 23
   * - vertex output west, east
     - 0, 1
     - 34, 33
   * - 15 spread points
     - 9
     - 81
   * - all, tie cells aside
     - 98 of 545
     - 447

The registers took ``spare_lane0_SDFHx1_0``, ``spare_lane1_SDFHx1_0``, ``spare_lane2_SDFHx1_0`` (``saturate``),
``spare_apb_SDFHx1_0`` and ``spare_sync_SDFHx1_0`` (the two copies of the enable), which the ECO configuration's
crossing entry names. Lane gates that sat nearer a spread point than their lane group took that point's spares.

Sign-off
--------

The same ``make signoff SIGNOFF_FLAGS=--record`` as run 11 (fresh clone of 2bc5703) built the ECO revision after
the base and ran the sign-off command on ``signoff/pvf_eco.toml``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 269 s
   PASS  crossings    7 of 7 items passed, 359 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  rtl          7 of 7 items passed, 1231 s
   PASS  goals        8 of 8 items passed, 0 s
           pass eco_cells_changed: 0 (at most 0)
           pass eco_cells_removed: 0 (at most 0)
   SIGNOFF PASS pvf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

frozen held base_layers, clock_tree, pins, pin_order and outline with no exception, and M8, V8 and M9 with no
change. equiv proved all 12,775 registers, 101 outputs and 1,107 macro inputs equal to the resynthesized patched
RTL, with the spare flops paired to the RTL's registers by the command itself. rtl passed against the patched
RTL, with 157 of 39,515 compare points resting on random cycles (the fit's multiplier stages, as the command
notes). Every own check passed on the ECO build: the four-state reset check on its RTL and routed netlist, scan
shift through all eight chains at their base lengths, SLVT share 0%, pin order, the clock report, and the layer
comparison with its self-test. V7 was added to the held layers after this run (commit of this record); a
``signoff run --only frozen`` on the same layout passed with it (9 of 9 items).

Masks
-----

``make eco-layers`` compares the two DEFs net by net and counts the wiring shapes that differ on each layer (a via
counts on its cut layer and both metals):

.. code-block:: text

   layer shapes_removed shapes_added nets
   M1 324 417 205
   M2 1432 1872 207
   M3 1246 2066 205
   M4 715 1465 192
   M5 320 805 143
   M6 42 261 51
   M7 8 82 18
   V1 324 417 205
   V2 500 723 205
   V3 255 569 191
   V4 172 329 143
   V5 22 119 51
   V6 5 53 18
   nets_changed 208
   held_unchanged V7 M8 V8 M9

So the ECO revision needs new masks for M1 to M7 and V1 to V6, and shares V7, M8, V8 and M9 with the base
revision, with every base layer. The self-test, which holds M3, fails as it must. Three nets whose pins did not
change were rerouted by the detailed router beside the change: ``_020789_``, ``net126`` and the ``core_clk`` leaf
net ``clknet_leaf_41_core_clk``. The clock tree's cells, places and sinks are unchanged, and its timing is in the
clock report below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 11)
     - ECO
   * - cells added, moved, resized, removed
     -
     - 0, 0, 0, 0 (205 nets rewired, 208 rerouted)
   * - setup, SS, func (sign-off)
     - +80.5 ps
     - +51.9 ps
   * - hold, worst of both modes and all corners (sign-off)
     - +14.2 ps (FF)
     - +14.2 ps (FF)
   * - hold at the change's 41 register endpoints (flow extraction)
     -
     - +32.6 ps at FF, setup +538.8 ps at SS
   * - clock skew, port skew at SS (sign-off)
     - 24.1 ps, 14.1 ps
     - 23.9 ps, 14.0 ps
   * - static IR drop, VDD and VSS
     - 1.5956%, 1.5953%
     - 1.5956%, 1.5953%
   * - power on the workload
     - 63.1 mW
     - 63.1 mW
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%

Setup fell by 28.6 ps at one path. The cut takes lane 2's ``saturate`` load term from ``_063785_``, the inverter of
``u_ctrl.fit_start``, and the new load slows that inverter on the path from ``fit_start`` to
``u_unionfind.second_is_root``, now the block's worst at +51.9 ps. The stage had no way to pick another source of
that term, since it taps the first base net of equal value and prefers only registers, ports and macros to gates.
A cut that avoids nets on critical paths, or a spare buffer on the tap, would win the margin back. Neither was
needed for the specification's targets, and neither was tried.

Not done here: holding further layers. The change's nets and the three rerouted neighbours use M2 to M7, so every
signal layer changed. Routing the change in a session that holds every other net as special wiring would keep
other nets still; it was not tried.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 1b94001 built both revisions again, and the command's
release bars passed on each with nothing open. Its lines, base revision first:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  rtl          7 of 7 items passed, 892 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  rtl          7 of 7 items passed, 801 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pvf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each figure with ``runs/signoff.csv``, written by runs 11 and 12, and every own check passed
on both revisions (``make signoff: exit 0``).
