ECO cut from the layout's netlist, proved; the derivative's ECO revision signed off; the hold rule
==================================================================================================

Run 19 left the derivative's ECO revision wrong in logic: its routed netlist failed the gate-level saturation run,
and both equivalence checks found the four spare flops without a partner. This run found the cause, changed the cone
script so that it cannot recur unseen, signed the derivative's ECO revision off, and wrote the stage's hold rule,
which run 19 had left out.

Cause
-----

Each register input of the change and its neighbours was proved, one at a time, against the patched synthesized
netlist, from the routed netlist (``views/pvf_top.v``) with Yosys's ``sat``, leaves paired by name. 174 of 175
inputs (the D pins of every register named ``weight*`` or ``saturate*``, and ``apb_prdata[0]``) were equal; the APB
copy of the enable, ``spare_apb_SDFHx1_0/D``, was not. Its cone in the routed netlist takes the reset term from the
tap ``_39496_``.

In the base's synthesized netlist, which the cone script read, ``_39496_`` is an inverter on ``_09240_`` and drives
the reset term that the new cone needs. In the derivative's routed layout, timing repair had rewired it: its input is
``net632``, from ``rebuffer632`` on the output of ``_43249_``, and its output is the complement. Gate and net names
of the synthesized netlist are not those of the layout, and the cut trusted them. Random patterns could not tell,
since the patterns ran on the synthesized netlist. The block's taps happened to be gates that repair left alone,
so its change came out right.

What changed
------------

- The cone script (``scripts/eco_cones.py``) reads the base layout's own netlist for the cut, and simulates that
  netlist on the same patterns. Only its nets are offered as taps.
- Each pair (cone input, layout net) that the cut uses is proved equal by the equivalence tool over the shared
  leaves (register outputs, ports and macro outputs), one folder a pair (``cone/proof_N/pair_K``). A pair that is
  not equal is dropped; a cone input left with no proved driver leaves the cut and its cone grows to the next cut
  nets, which are proved in the next round. Any other answer than equal or different stops the stage.
- A register input of the change whose hold at FF, estimated from placement, lies under ``HOLD_MARGIN`` plus a 5 ps
  guard takes the nearest free spare ``HB1xp67`` (else ``BUFx2``) ahead of it, up to four. The routed check after
  extraction still stops the stage under ``HOLD_MARGIN``. ``make eco-hold-trial`` repeats the stage in a folder of
  its own at a margin of 60 ps.

Cut proof, both products:

.. code-block:: text

   block                               derivative
   cone gates 76, cut nets 13          cone gates 54, cut nets 14
   cut pairs proved 20                 cut pairs proved 18
   cut pairs refuted 3                 cut pairs refuted 2
   cut refuted _041931_ _033412_       cut refuted _09256_ _12834_
   cut refuted _041931_ _033419_       cut refuted _09256_ _12869_
   cut refuted _041931_ net1397
   mapped gates 93                     mapped gates 65

The refuted pairs are the cut's failing cases: each agreed with the cone input on all 65,536 patterns and is another
function. On the derivative the reset term now comes from ``_43249_``. A prover that does not run stops the script:
with the command pointed at a missing file, it ended ``no answer for cut pair _09229_ = _09507_ (exit 2)``.

Layouts
-------

``make eco`` and ``make derivative-eco`` at 1488c48 (cut from the layout's netlist, proved by Yosys's ``sat``), again
at 2d20226 (proved by the equivalence tool, hold rule in) and at 86cf023, each with THREADS=4, gave the same DEFs;
the sign-off below read the first build. The block's final DEF is byte for byte the signed-off
one of run 19 (``d9bb3b21``): its first proved tap of each input is the one that it took before. The derivative's is
new (``60dcb9aa``). The base layouts are unchanged: ``ae0e909a`` and ``b2982f70`` by sum after these builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, run 19
     - Derivative, run 21
   * - changed endpoints, new registers
     - 25, 4
     - 25, 4
   * - cone gates, cut nets, spare gates after mapping
     - 56, 12, 64
     - 54, 14, 65
   * - spare gates used (with tap and drive buffers), flops
     - 65, 4
     - 67, 4
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rewired, untouched nets rerouted
     - 147, 0
     - 151, 0
   * - setup at SS, flow extraction, base and ECO
     - 68.3, 68.3 ps
     - 68.3, 68.2 ps
   * - change endpoints, setup at SS and hold at FF
     - +600.0, +57.1 ps
     - +613.1, +47.7 ps
   * - hold buffers put in by the stage
     - (no rule)
     - 0 (worst estimate 47.6 ps)
   * - masks shared with the base
     - V7, M8, V8, M9
     - V7, M8, V8, M9

Spares used by group on the derivative: lanes 16 and 20, APB 16, synchronizer 4, vertex output 1 and 0, spread
points 14 (71 with the flops). One tap was isolated and one x1 spare drives its loads through a buffer:

.. code-block:: text

   isolated net281 slack_ps 190.0 reach_um 68.7 buffer spare_spread_3_0_BUFx2_0 at 9.7 um
   driven eco_net_map_032 by spare_spread_2_1_NAND2x1_0 reach_um 41.1 buffer spare_spread_2_1_BUFx2_0 at 7.6 um

Layer comparison of the derivative (``make eco-layers``), layers M5 to V6; every net with changed wiring had changed
pins:

.. code-block:: text

   layer shapes_removed shapes_added nets
   M5 295 533 108
   M6 66 60 36
   M7 11 0 3
   V5 37 40 36
   V6 7 0 3
   held_unchanged V7 M8 V8 M9
   untouched_nets_rerouted 0

The change adds no M7 shape; three rerouted nets lose theirs. The masks shared with the base stay V7, M8, V8 and M9,
as on the block, so the aim of V5 and above is not met (``signoff/pending``).

Sign-off
--------

``signoff run signoff/pvf2lane_eco.toml -j 8 --record`` on the derivative's ECO layout, 16 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  rtl          7 of 7 items passed, 524 s
           note: not a full proof: 105 of 26911 compare points rest on 20000 random cycles (...)
   PASS  ir           2 of 2 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... setup_slack_ns=0.080185 hold_slack_ns=0.013798 power_mw=42.379 eco_cells_changed=0 eco_cells_removed=0
   SIGNOFF PASS pvf2lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +80.2 ps at SS (the base +80.2 ps), hold +13.8 ps at FF, IR 1.650%, skew 13.7 ps, port skew 6.8 ps, power
42.4 mW. The three pending rows of run 19 were removed, and a first run with them still in ended FAIL on
``nothing fails under the pending row pvf2lane-eco:equiv`` and was stopped. The level's record rows come from this
run. Its own checks passed on this layout: reset check on the patched RTL and the routed netlist, scan shift through
every chain, SLVT 0%, pin order (236 pins on their edges), clock report, and the layer comparison with its
self-test (``untouched_nets_rerouted 1`` on the net left off).

Floorplan and spare check of the ECO revisions
----------------------------------------------

Run 19 left this check out, since the ECO builds have no placement database. Run on their routed databases as
written, it failed two items by construction: fill cells counted toward the placed utilization (95.6% and 95.7%),
and the spares that the change took are no longer tied (341 and 229 faults). After 26ac966 the check reads the ECO
stage's state file, exempts the spares named there from the tie rule and leaves fill out of the utilization. On
the same layouts:

.. code-block:: text

   make VARIANT=eco check_floorplan                  make VARIANT=pvf2lane_eco check_floorplan
   floorplan ECO revision: 107 spares taken          floorplan ECO revision: 71 spares taken
   utilization PASS placed 58.3%                     utilization PASS placed 57.9%
   macros, keepouts, pins, scan_chains PASS          macros, keepouts, pins, scan_chains PASS
   spare_cells PASS 22 groups, 15 spread points      spare_cells PASS 16 groups, 10 spread points
   routing_layers PASS                               routing_layers PASS

Its self-test (``make eco-floorplan-selftest``) drops the first gate line from a copy of the state file, and the
check then fails on that spare on both levels (``spare_apb_OR2x2_5/A is not tied low`` on the derivative,
``spare_apb_OR2x2_2/A`` on the block). Both are own checks of the ECO levels from 26ac966 on, which is after the
release run's commit.

In review, the list of spares that the change took was found derived three times from the stage's text lines: by
the picture rule (which left out hold buffers), by this check, and in the summary. Since the mend after ae42570
the stage writes the list once (``taken`` in its state file and ``taken`` lines in its summary), and the picture
and the check read it. Both ECO DEFs rebuilt equal (``d9bb3b21``, ``60dcb9aa``), the pictures came out byte for
byte the same (107 and 71 cells marked), the check passes on both levels, and its self-test, which now drops the
first name of that list, fails on ``spare_apb_AND2x2_5`` on both.

Hold rule
---------

At the flow's margin (12 ps) the rule put no buffer in on either product, and both DEFs above were made with it. The
placement estimate of the worst change input at FF was 40.9 ps on the block and 47.6 ps on the derivative; routed,
37.4 and 47.7 ps.

``make eco-hold-trial`` (``HOLD_MARGIN`` 60 ps in a folder of its own):

.. code-block:: text

   derivative, change endpoints hold_wns_ps 71.3 (47.7 at the flow's margin), 72 spare gates, 158 nets rewired
   hold spare_lane0_SDFHx1_0/D slack_ps 59.9 buffer spare_sync_HB1xp67_0 at 2.6 um
   hold g_lane[0].u_lane.u_fit.weight[10]$_DFF_P_/D slack_ps 64.9 buffer spare_sync_HB1xp67_1 at 14.4 um
   hold g_lane[0].u_lane.u_fit.weight[9]$_DFF_P_/D slack_ps 60.3 buffer spare_lane0_HB1xp67_0 at 18.7 um
   hold spare_lane1_SDFHx1_0/D slack_ps 61.9 buffer spare_lane1_HB1xp67_0 at 9.4 um
   hold spare_apb_SDFHx1_0/D slack_ps 47.6 buffer spare_apb_HB1xp67_0 at 21.6 um
   eco-hold-trial: PASS, the stage buffered hold at a margin of 60 ps

   block, change endpoints hold_wns_ps 63.6 (37.4 at the flow's margin), seven buffers:
   hold g_lane[1].u_lane.u_fit.weight[10]$_DFF_P_/D slack_ps 54.6 buffer spare_lane1_HB1xp67_3 at 18.1 um
   ...
   hold spare_apb_SDFHx1_0/D slack_ps 40.9 buffer spare_apb_HB1xp67_0 at 22.1 um
   eco-hold-trial: PASS, the stage buffered hold at a margin of 60 ps

The block's trial ran with the cone script of the working tree before 2d20226, whose prover was another SAT tool;
its edits file is the same as the committed script's. The derivative's trial was repeated at 2d20226 with the same
summary. A first derivative trial without the guard stopped after the route, ``an endpoint of the change has 59.72
ps of hold, under 60``, which set the guard. At 300 ps the stage stops, as it must: ``spare_lane0_SDFHx1_0/D keeps
133.2 ps of hold at FF behind four spare buffers``. A first trial at 45 ps put no buffer in, since every estimate
was above it, so the trial margin was raised to 60 ps. The target's own test fails when the stage puts no buffer
in: at the flow's 12 ps (``make VARIANT=pvf2lane_eco eco-hold-trial ECO_HOLD_TRIAL_MARGIN=12``) it ended
``eco-hold-trial: FAIL, no spare hold buffer at a margin of 12 ps``, exit 2.

Not done here
-------------

- The masks aim (V5 and above held) is missed on both products. The attempts so far: the route on M2 to M5 (run 19,
  attempt 1: slew over the limit on the block, and the read-data nets still lost their M6 and M7 wiring), the
  keep-and-branch trial (run 19: the router rebuilds a net that gains a pin in whole), and the route up to the
  highest rerouted layer (runs 19 and 21). A stage that keeps a tapped net's wiring and routes only the new branch,
  to a pin shape laid on that wiring, was not tried.
- The nets that only lose pins are still rerouted instead of trimmed, and spare borrowing across groups is not
  bounded (design review M8).
- The stage's 10 ps setup stop has still not been seen to fail.
- Only the spares that the change took are marked in the pictures; its nets are not.
