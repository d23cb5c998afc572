ECO revisions 1.4: taps by slack, held route, and the derivative's change
=========================================================================

The ECO stage was changed as the specification's "Fewer masks and the derivative's change" plans, and both ECO
revisions were made again from their base revisions' final layouts: the block's (``make eco``, run 11's base) and
the two-lane derivative's (``make derivative-eco``, run 17's base). The base, grade and derivative layouts were not
rebuilt differently: their final DEFs are still ``ae0e909a`` (block) and ``b2982f70`` (derivative), checked by sum
after these builds.

What the stage now does
-----------------------

- The cone script offers every base driver of a cut value that stands in the base layout, and the stage takes the
  first one that it finds.
- A new load whose driver would come within 20 ps of the base's worst slack, at 2 ps a micron of new wire, hangs on
  the nearest free spare buffer, if that buffer stands nearer than the loads.
- An x1 spare whose loads reach farther than 40 um drives them through the nearest free spare ``BUFx2``, if that
  stands within half the reach.
- The changed nets are routed in a session of their own, which reads the edited DEF and turns the wiring of every
  other net into special wiring. They use M2 up to the highest layer that the rerouted nets' base wiring already
  alters (M7 on both products). ``scripts/eco_splice.py`` puts their routes back into the edited DEF and checks
  that nothing else differs.
- The stage stops when SS setup falls more than 10 ps below the base on the same extraction. Each ECO
  configuration has a goal on sign-off setup (at most 10 ps below the base's sign-off figure).

Trials before the stage
-----------------------

- The release 1.1 stage on the derivative stopped at ``no instance _43167_ in the database``. The cut had taken a
  gate of the synthesized netlist that placement repair removed.
- A keep-and-branch trial on the block's base DEF: the read-data net ``_013106_`` (M2 to M7) was given one new load
  and left with its wiring, every other net held. The router rerouted it on M2 to M5, and 4 of its 31 shapes stayed
  (M6 and M7 shapes all removed). So a net that gains a pin is routed again in whole, and its upper wiring goes.

Attempts
--------

Each attempt rebuilt both ECO layouts from the unchanged base layouts. The sign-off lines are those of the sign-off
command on that layout.

1. Taps by most slack and on M5 or below, changed nets routed on M2 to M5. The block's flow setup went from +62.1
   to +61.5 ps, and its sign-off passed equiv and setup but failed electrical: four inputs of one cone net, driven
   by a spare ``INVx1`` across 61 um, had 350 ps of slew against 320 ps. The derivative's sign-off passed every
   check but equiv and rtl, whose four spare flops found no partner among the patched RTL's registers. Its cut
   had taken ``_43215_``, an ``AO21`` that agrees with the first listed driver ``_39496_`` on every random pattern
   but is not the same function.
2. Taps in list order, changed nets routed up to M7. The block's slew fell to 341 ps, still over the limit, and its
   equiv passed. The derivative took ``_39496_`` and the team's equivalence tool still found it not equivalent
   (``apb_prdata[0]``, the same four flops without a partner).
3. Long nets of x1 spares driven through a spare buffer (five block nets, one derivative net). Sign-off below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, run 12
     - Block, attempt 3
     - Derivative, attempt 3
   * - changed endpoints, new registers
     - 37, 5
     - 37, 5
     - 25, 4
   * - cone gates, cut nets, spare gates after mapping
     - 76, 13, 93
     - 76, 13, 93
     - 56, 12, 64
   * - spare gates used (with tap and drive buffers), flops
     - 93, 5
     - 102, 5
     - 65, 4
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rewired, untouched nets rerouted
     - 205, 3
     - 218, 0
     - 147, 0
   * - setup at SS, flow extraction, base and ECO
     - 62.1, 41.1 ps
     - 62.1, 61.3 ps
     - 68.3, 68.3 ps
   * - hold at FF, flow extraction, base and ECO
     - 14.7, 14.7 ps
     - 14.7, 14.7 ps
     - 13.9, 13.9 ps
   * - change endpoints, setup at SS and hold at FF
     - +538.8, +32.6 ps
     - +539.3, +37.4 ps
     - +600.0, +57.1 ps
   * - highest base layer of a rerouted net
     - M7
     - M7
     - M7
   * - masks shared with the base
     - V7, M8, V8, M9
     - V7, M8, V8, M9
     - V7, M8, V8, M9

The four block taps that the rule hung on spare buffers were lane 1's ``fit_start`` and its inverter, lane 2's
``fit_start`` inverter and one more lane term, with buffers 14.4 to 29.8 um from their drivers against loads 26.5 to
69.9 um away. On the derivative no tap came near the limit.

.. code-block:: text

   isolated _020210_ slack_ps 186.6 reach_um 69.3 buffer spare_spread_0_0_BUFx2_0 at 16.2 um
   isolated _018476_ slack_ps 85.7 reach_um 69.9 buffer spare_spread_4_1_BUFx2_0 at 29.8 um
   isolated _024810_ slack_ps 155.3 reach_um 38.6 buffer spare_spread_2_2_BUFx2_0 at 14.4 um
   isolated _011850_ slack_ps 121.2 reach_um 26.5 buffer spare_spread_2_1_BUFx2_0 at 15.4 um
   driven eco_net_map_045 by spare_spread_2_1_INVx1_0 reach_um 60.9 buffer spare_vtx_west_BUFx2_0 at 26.9 um

Spares used by group, block: lanes 16, 27 and 24, APB 20, synchronizer 4, vertex output 1 and 2, spread points 13
(107 with the flops). Derivative: lanes 17 and 20, APB 16, synchronizer 3, vertex output 2 and 1, spread points 10
(69). The new registers took the ``_0`` spare flop of their groups, which the crossing entries name.

Masks
-----

``make eco-layers`` compares each ECO DEF with its base DEF net by net. No net whose pins did not change was rewired
on either product.

.. code-block:: text

   block                                derivative
   layer removed added nets             layer removed added nets
   M5    343     608   121              M5    321     551   104
   M6    46      119   36               M6    79      94    32
   M7    9       12    7                M7    19      20    7
   V5    24      71    36               V5    41      49    32
   V6    6       8     7                V6    11      13    7
   held_unchanged V7 M8 V8 M9           held_unchanged V7 M8 V8 M9
   untouched_nets_rerouted 0            untouched_nets_rerouted 0

In attempt 1, routed on M2 to M5, the derivative's M6 and M7 lost shapes only, of 16 and 2 rerouted nets. Of the 16,
11 are read-data nets of the sorted stores, which the change taps (the
cone reads them) and whose old load (the ``weight`` register) moves to the cone. No other source carries their
value. The others are a 12-pin tap net (M7), the net behind an APB address input, the displaced ``CTRL`` read
gate's net and two spare tie nets. The aim of M1 to M5 changed, with V5 and above held, is therefore not met on
either product. It would need the router to keep a net's wiring and add a branch, which it does not (the trial
above), or a stage that trims and extends wiring itself. The nets that only lose pins (tie nets, the displaced
driver) could keep their wiring less the dead branch; that trimming was planned and is not written, and it would
not lift the read-data nets.

Sign-off
--------

``signoff run --record`` on each ECO layout of attempt 3, five jobs each, side by side, at commit 0211cb0's scripts (the layouts were built before 0211cb0's refactor of ``take_spare``, which
changes no choice):

.. code-block:: text

   pvf-eco
   PASS  frozen       9 of 9 items passed, 230 s
   PASS  electrical   13 of 13 items passed, 850 s
   PASS  equiv        6 of 6 items passed, 1306 s
   PASS  rtl          7 of 7 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 2061 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... setup_slack_ns=0.080503 hold_slack_ns=0.014207 power_mw=63.12 eco_cells_changed=0 eco_cells_removed=0
   SIGNOFF PASS pvf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   pvf2lane-eco
   PASS  frozen       9 of 9 items passed, 143 s
   FAIL  equiv        4 of 6 items passed, 534 s
           fail outputs: 1 of 101 outputs differ from the synthesised netlist: apb_prdata[0]
           fail registers: 24 of 8692 registers' next states differ from the synthesised netlist: g_lane[0].u_lane.u_fit.weight[0], ...
           note: 4 registers of the final netlist have no partner: spare_apb_SDFHx1_0, spare_lane0_SDFHx1_0, spare_lane1_SDFHx1_0, spare_sync_SDFHx1_0
   FAIL  rtl          3 of 6 items passed, 855 s
   FAIL  gatesim      23 of 24 items passed, 1229 s
           fail final/test=saturation,cases=cases: ... BENCH FAIL: 14 errors, after: vector run: 14 events, 91 words compared
   PASS  mutants      2 of 2 items passed, 1389 s
   figures: ... setup_slack_ns=0.080213 hold_slack_ns=0.013798 power_mw=42.379 eco_cells_changed=0 eco_cells_removed=0
   SIGNOFF FAIL pvf2lane-eco (not signed off): 26 passed; failed: gatesim, equiv, rtl

The block's ECO revision is signed off: setup +80.5 ps at SS, equal to its base's, where run 12 gave +51.9 ps, and
hold +14.2 ps at FF, IR 1.596%, skew 23.9 ps and port skew 14.0 ps, frozen with V7, M8, V8 and M9 held. The
record rows of both levels in ``runs/signoff.csv`` come from these two runs. Every own check of both ECO levels
passed on these layouts: the reset check on the patched RTL and the routed netlist, scan shift through every
chain, SLVT share 0%, pin order, the clock report, and the layer comparison with its self-test. The floorplan and
spare check was not run on the ECO builds, which have no placement database of their own.

The derivative's ECO layout meets every physical bar: setup +80.2 ps at SS against the base's +80.2 ps, hold
+13.8 ps at FF, IR 1.650%, skew 13.5 ps and port skew 6.8 ps, no DRC or LVS error, frozen with V7, M8, V8 and M9
held. Its logic is wrong. The routed netlist fails the saturation run, which the RTL passes, and both equivalence
checks (and the team's own equivalence tool on the same netlist) find the four spare flops without a partner and
the weights and ``apb_prdata[0]`` different. The same stage makes the block's change correctly. The saturation run's first error points at
the APB copy of the enable: after software clears ``CTRL`` bit 0, the read of ``CTRL`` still returns 1 and the
following events are saturated, so the write decode into ``spare_apb_SDFHx1_0`` is wrong.

.. code-block:: text

   ERROR at 15894.183 ns, core edge 12715: APB read of 004 returned 00000001, expected 00000000
   ERROR at 17825.625 ns, core edge 14261: event 0 started at edge 12717: rank 0: vertex z -178 t 393 sum_w 4201
     count 22 reserved 0, expected vertex z -142 t 405 sum_w 8334 count 22 reserved 0

The cause within that decode was not found in this run: the taps in list order (attempt 2) did not mend it, so it is not the ``_43215_`` choice. The
three failures stand in ``signoff/pending``. The mutants (28 of 30, 16 of 20) and coverage (100%, 99.50%) of the
derivative ECO's own draw passed. An earlier ``--only design,bench,coverage,mutants`` run of the level, on the same
synthesized netlist, left six survivors, the derivative's known 10, 31, 93, 94, 96 and 102.

After the records, the stage's two buffer rules were folded into shared procedures and its gate loop simplified.
Both ECO layouts were rebuilt with that stage and their final DEFs are byte for byte those signed off above
(``d9bb3b21`` block, ``d2b39b17`` derivative). The pictures now mark the drive buffers too (107 and 69 cells).
The layer comparison's self-test now also leaves one changed net off the list of nets whose pins changed, and the
comparison then fails on it (``untouched_nets_rerouted 1``) on both levels. The splice script's missing-net check
was seen to fail once, in the first run of attempt 1, on a displaced driver's one-pin net, which led to its
one-pin rule. The stage's 10 ps setup stop has not been seen to fail.
