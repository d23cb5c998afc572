Crossings around resets: the mend, its check and seven levels laid out again
=============================================================================

Two data crossings between ``apb_clk`` and ``core_clk`` could hand over a value that was neither the old nor the
new one around a reset (design review, rows X1 and X2). The APB reset changed ``ZWIN`` and ``TWIN`` without a
toggle edge while the core loaded the snapshot on every cycle of its own reset, and the core captured the status
hold on every cycle of its reset while the acknowledge crossed. The mend (a8ca23d, f19153d, c318917) keeps both
crossings to one rule: the sender changes the value only with its toggle and once the previous value is taken,
and the receiver loads only on a toggle. The specification's clock section gives the rule and what each reset does.

The crossing check
------------------

Two-state simulation takes whole words, so the sign-off bench could show only the timing of each case. The new
four-state check (``make crossing``, tests/crossing) watches both crossings inside the RTL and puts X on the bits
that change within the crossing's bound of a load. On the RTL of ca94cc7, before the mend, it fails both cases
with the times of design review rows X1 and X2:

.. code-block:: text

   crossing: case 1: 537.300 ns: APB side changed the configuration snapshot without cfg_toggle: zwin 0x012c to 0x0096, anything from 0x0004 to 0x01be (6 bits), twin 0x00fa to 0x0064, anything from 0x0060 to 0x00fe (5 bits)
   crossing: case 1: 538.125 ns: core took the configuration snapshot 0.825 ns after the APB side changed it at 537.300 ns, inside the 1.250 ns bound: ...
   crossing: case 2: 4587.300 ns: APB side copied the status hold 0.425 ns after the core changed it at 4586.875 ns, inside the 1.250 ns bound: events 0x0005 to 0x0000, anything from 0x0000 to 0x0005 (2 bits)
   crossing: case 2: 4599.300 ns: read of 0x020 returned 0x0000000X, expected 0x00000005, 0x00000000
   crossing: FAIL, 21691 violations (toggle 7527, hold 329, load 8093, bound 2876, unknown 5, value 2861, stall 0)

On the mended RTL it passes on all seven levels' RTL (the ECO revisions with the enable watched as well), in about
11 s each. The closest load comes 3.325 ns after its data changed at 800 MHz and 2.223 ns at 900 MHz, against
bounds of 1.25 and 1.111 ns. The sweeps moved the APB reset's fall over 0 to 9.99 ns after the core reset's in
10 ps steps and its end over 45 ns before to 5 ns after the core reset's end, with a window write and a status
read in flight. ``make crossing-selftest`` puts the core's loads in reset back and passes only when the check fails
on them (base and ECO revisions).

We read the overlap of the two resets from an RTL sweep outside the project: ECO revision, ``CTRL`` written 0, the
core reset 80 ns, the APB reset 40 ns and falling 0 to 60 ns before the core reset's end in 0.5 ns steps with a
random ``apb_clk`` phase. The core held the enable's reset value when ``trk_ready`` rose from 18.5 ns on, and not
below 12 ns. The documents give 40 ns. After the run the crossing check gained an overlap sweep: ``apb_rst_n``
falls 40 to 49.99 ns before ``core_rst_n`` rises, in 10 ps steps, and stays low until 100 ns after it, and the
core's windows must be the reset values when ``trk_ready`` first rises. It passes on all seven levels' RTL. On a
copy whose core does not take the reset values itself while it sees both resets, that sweep fails at every point
(1000 violations, for example ``core windows are zwin 0x0c00, twin 0x0d00 as trk_ready rises after overlapping
resets``) while every other scenario passes.

The first sign-off
------------------

``make signoff`` at 0b710c3 stopped at the block's sign-off with four checks failed, all from ``apb_rst_n``:

.. code-block:: text

   FAIL  crossings    3 of 6 items passed, 184 s
           fail reset/core_rst_n: apb_rst_n to u_apb_regs.cfg_toggle: stage 1 of 2 (u_apb_regs.cfg_toggle) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  slack        33 of 36 items passed, 472 s
           fail setup/shift/SS: -2.984 ns (at least 0), apb_rst_n to u_apb_in_reset_sync.meta$_DFF_P_/D; 1 of 26572 endpoints miss, by 2.984 ns in all
   FAIL  constrained  18 of 19 items passed, 813 s
   FAIL  sdc          22 of 23 items passed, 813 s

Synthesis had built the reset synchronizer's test bypass as an OA222 with a consensus term on the pin, which case
analysis on ``test_mode`` can't cut, and in shift mode the bypass carried the pin, timed as an ``apb_clk`` input
with 4 ns of delay, into the new ``core_clk`` synchronizer. f19153d makes the bypass an OAI22 kit cell and feeds
the core's synchronizer from the APB synchronizer's second flop, so no path runs from the pin into ``core_clk``.

Run 27
------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean build folder on a clone of c318917. Before the
32-bit memory derivative was built, the lane group reach of af6c948 (three flow files and one stamp line) was put
into that clone, as below. The six other levels' files are c318917's, and af6c948 leaves their placement as it was
(the block's placed DEF is byte for byte the same).

Each level was judged once by the sign-off command, in the order ``make signoff`` builds them, and 172 minutes
passed from the first synthesis to the last own check on eight threads, with CI and the block's function checks at
HEAD running beside it for part of the time.

.. code-block:: text

   SIGNOFF PASS pvf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pvf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pvf900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  goals        8 of 9 items passed, 0 s
           fail eco_setup_slack_ns: 0.040781 (at least 0.0448)
   SIGNOFF FAIL pvf900-eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pvf2lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pvf2lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pvf32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's ECO revision gave away no setup (+40.8 ps, the grade's own), but its goal still named the grade's
earlier +54.8 ps less 10 ps. 81e51ea and adac1fc set each ECO revision's goal from its base's figure of this run
(70.4, 30.8 and 64.8 ps), and the grade's ECO revision was judged again with the same layout:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pvf900-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (before)
     - Hold
     - Power (before)
     - Worst IR
     - Cells routed (before)
     - Mutants (all, control)
   * - pvf-base
     - +80.4 ps (+80.5, run 11)
     - +13.7 ps
     - 63.2 mW (63.1)
     - 1.603%
     - 65,837 (65,525)
     - 26/30, 16/20
   * - pvf-eco
     - +78.7 ps (+80.5, run 19)
     - +13.7 ps
     - 63.2 mW (63.1)
     - 1.603%
     - 65,837 (65,525)
     - 26/30, 16/20
   * - pvf900
     - +40.8 ps (+54.8, run 14)
     - +14.0 ps
     - 71.0 mW (70.8)
     - 1.790%
     - 66,538 (66,936)
     - 26/30, 16/20
   * - pvf900-eco
     - +40.8 ps (+51.4, run 24)
     - +14.0 ps
     - 71.0 mW (70.8)
     - 1.790%
     - 66,538 (66,936)
     - 26/30, 16/20
   * - pvf2lane
     - +74.8 ps (+80.2, run 17)
     - +14.5 ps
     - 42.3 mW (42.4)
     - 1.649%
     - 43,541 (43,917)
     - 26/30, 16/20
   * - pvf2lane-eco
     - +73.8 ps (+80.2, run 21)
     - +14.5 ps
     - 42.3 mW (42.4)
     - 1.650%
     - 43,541 (43,917)
     - 26/30, 16/20
   * - pvf32
     - +81.2 ps (+53.0, run 26)
     - +14.3 ps
     - 83.7 mW (83.8)
     - 1.749%
     - 65,778 (65,987)
     - 27/30, 16/20

The grade's worst path is now lane 1's divider remainder step (``u_divide.shift_t[15]`` to ``remainder_t[17]``, 26
gates), a chain that synthesis built deeper in this netlist, as in the 32-bit memory derivative of run 26, whose
worst path is now elsewhere at +81.2 ps. We did not steer either.

The ECO revisions, each made by the ECO stage on its base's new routed database:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken (gates, flops)
     - Nets rewired
     - Other nets rerouted
     - Layers held
   * - pvf-eco
     - 113 (108, 5)
     - 233
     - 0
     - V7, M8, V8, M9
   * - pvf900-eco
     - 107 (102, 5)
     - 218
     - 0
     - V7, M8, V8, M9
   * - pvf2lane-eco
     - 70 (66, 4)
     - 148
     - 0
     - V7, M8, V8, M9

The block's ECO stage and its layer comparison, from the run's log:

.. code-block:: text

   cells_added 0
   cells_moved 0
   cells_resized 0
   cells_removed 0
   spare_gates_used 108
   spare_flops_used 5
   nets_rerouted 233
   base slow setup_wns_ps 71.9 setup_tns_ps 0.0 hold_wns_ps 38.5
   eco slow setup_wns_ps 70.1 setup_tns_ps 0.0 hold_wns_ps 38.5
   layer shapes_removed shapes_added nets
   M6 44 154 38
   M7 6 15 5
   V5 25 92 38
   V6 4 10 5
   held_unchanged V7 M8 V8 M9
   untouched_nets_rerouted 0

The grade's ECO revision changes M6 on 60 nets and M7 on 8, the derivative's M6 on 33 and M7 on 5, so the masks
aim (V5 and above shared) is missed on all three as before; ``signoff/pending`` gives these figures.

The 32-bit memory derivative
----------------------------

Its placed floorplan check failed with run 27's netlist, at eight threads and in CI at four:

.. code-block:: text

   floorplan spare_cells        FAIL  1: lane 0 group 42.9 um from its sorted store's read data

Lane 0's weight registers were placed around (37, 88) um, south-west of the north channel, and the read data is at
(68.6, 111.9) um, so every clear place on the line between them was more than 40 um from the read data. A box of 8
by 30 um put lane 0 at 40.0 um and lane 2 at 40.9 um. af6c948 lets a level bound that distance: a lane group that
the line puts farther than ``SPARE_LANE_REACH`` from the read data takes the clear place nearest the read data.
The level sets 36 um, which moved lanes 0 and 1 to (44.6, 111.9) and (117.3, 111.9) um, and the check passed all
seven items, in run 27 as well:

.. code-block:: text

   floorplan spare_cells        PASS  22 groups, 15 spread points, nearest to a macro 8.5 um
   pin-order-base: PASS, build/pvf32/views/pvf_top.pins equals build/base/views/pvf_top.pins

The setting is empty for the other levels, and the block's placed DEF came out byte for byte the same with the
changed script. In run 27 the two-lane derivative was placed again by its own checks after the script
changed in the clone, and its clock-tree stage did not run again, so that placement too was the same.

Own checks
----------

Every own check of c318917 passed on each level but one: the 32-bit memory derivative's netlist reset check
stopped with ``cell_aliases: no model for fakeram7_256x32``. The settings export every variable, so the sub-make
that ran a level's checks inherited the block's ``XPROP_DESIGN_JSON``. The reset check had simulated the block's
RTL for every level, and the netlist check took the block's macro models. 59db442 sets those variables from the
level. The reset check then passed on the RTL of the ECO revision, the grade's ECO revision, both derivatives and
their ECO revision, and on the 32-bit memory derivative's netlist. The crossing check passed on all seven levels'
RTL at HEAD, and its self-test on the block, the ECO revision and the grade's ECO revision.

Mutants
-------

Two survivors are in the mend's logic on every level's draw: 18, the core's view of the APB reset held inactive,
and 14, the status capture's term for both resets held at 0. For 18 the bench gained a case (24be0d4): overlapping
resets after settled windows and a probe on the first edge that ``trk_ready`` allows. A copy of the RTL with 18
failed ``both_resets`` (4 vertices where 6 were expected). Each level's function checks (``--only
lock,design,bench,coverage,mutants``) at 24be0d4 then caught 18 on every level:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - pvf-base, pvf-eco, pvf900, pvf900-eco
     - 27/30
     - 16/20
     - 11, 14, 31; 93, 96, 100, 109
   * - pvf2lane, pvf2lane-eco
     - 27/30
     - 16/20
     - 10, 14, 31; 93, 94, 96, 102
   * - pvf32
     - 28/30
     - 16/20
     - 10, 14; 93, 96, 100, 109

14 is argued in the specification's known gaps and was run on a copy of the RTL in the twelve bench runs and both
long status runs without being caught. The new case has not run on the netlists.

Not done
--------

- No release was made; the levels were recorded with ``--record``.
- The new bench case and the crossing check came after the run's commit and ran on the RTL only; the sign-off's
  gate-level runs of run 27 used the bench before 24be0d4.
- The smallest overlap that works, about 18.5 ns, rests on the RTL sweep outside the project. The documented 40 ns
  is checked by the crossing check's overlap sweep, added after the run.

