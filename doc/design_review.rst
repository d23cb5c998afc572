Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements and
the plan. Each worked concrete cases through the plan and reported faults that they could show. A second round of
cases was worked later from the plan and the requirements alone. The table keeps each fault that held, its fix and
the bench run or layout run that covers it. Bench runs are named by their plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R1
     - serious
     - The back-end deadline sat 72 cycles before the slot, but readback, division and hand-off take 108 cycles, so
       an event cut at cycle 1464 handed off at 1572, after its slot.
     - The lane is cut at cycle 1420. Readback and division are never cut, so the hand-off ends by 1528.
     - ``test=deadline``: the list leaves at S + 1536, flagged truncated, with exact components of the event.
     - ``test=deadline`` passed: four truncated lists, each at S + 1536 with exact components.
   * - R2
     - serious
     - With admission tied only to the next lane's front end, lane 0 took event 3 while event 0's fit still read
       the sorted store, and one-track events overfilled a one-entry result buffer.
     - Event starts are at least 1440 / ``NUM_LANES`` cycles apart, 480 with three lanes.
     - ``test=workload`` (``FIGURE event_interval_cycles`` at most 480) and ``test=short``.
     - ``test=workload`` passed with an interval of 480 and latency 1536 for all 14 events. ``test=short`` passed.
   * - R3
     - serious
     - A single-port accumulator needs two port cycles for each read-modify-write, 512 for 256 isolated tracks
       against a 330-cycle fit.
     - The fit sums in eight open-component registers and writes each component once, nine positions after its
       last member.
     - ``test=isolated`` (256 isolated tracks, two interleaved vertices), and an RTL assertion that no component is
       written twice in one event.
     - ``test=isolated`` passed, with the assertion on in every run.
   * - R4
     - serious
     - The accumulator word had no room for the track count that the vertex word carries.
     - Open-component registers and top-8 entries keep the count.
     - ``test=isolated`` (a vertex split by pile-up in z).
     - ``test=isolated`` passed.
   * - R5
     - serious
     - ``trk_ready`` came from a flop that could not see ``trk_last`` in time, so the next event's first track
       was taken one cycle after the previous last one, whatever the admission rule.
     - The ready flop's next state sees ``trk_valid`` and ``trk_last`` at the pins through one gate level.
     - ``test=short`` checks every start edge. Placed timing reports the path from ``trk_last`` to the ready flop.
     - ``test=short`` passed. The port paths met setup and hold at SS, TT and FF in the whole sign-off run.
   * - R6
     - serious
     - Gated banks saw no clock edge during a synchronous reset, so a stale result was sent after a core reset and
       ``vtx_valid`` stayed unknown at power-up.
     - Each clock gate's enable is forced on during its domain's reset, and the minimum reset length covers the
       gated banks.
     - ``test=core_reset`` (no stale list leaves) and the four-state simulation after reset.
     - ``test=core_reset`` and the four-state check passed.
   * - R7
     - serious
     - A core reset falling between edges left ``trk_ready`` high at the next edge, and the source counted a
       transfer that the logic in reset dropped.
     - Changed by the second round (case 2): the reset is synchronized on both edges, ``trk_ready`` falls before
       the logic behind it is reset, and tracks taken before that belong to a discarded event.
     - ``test=core_reset`` checks that transfers happen only on the edges that the interface allows.
     - ``test=core_reset`` passed.
   * - R8
     - serious
     - The configuration reloaded only on a toggle change, so a reset of one domain left the copies apart, and a
       status read waited forever during a core reset.
     - The core loads the snapshot throughout its reset and after it, the APB side toggles once after its reset,
       and status reads during a core reset complete at once.
     - ``test=apb`` (which ends with the APB reset cases), ``test=core_reset`` and ``test=reset_sweep``.
     - All three runs passed. The loads in reset were replaced later (crossings around resets, below).
   * - R9
     - minor
     - The find loop's budget was taken before the 5% late derate, and hold cells for the macros' 50 ps hold could
       land inside the loop.
     - About 0.83 ns of library delay is budgeted, and hold cells go on the start-address branch ahead of the
       loop's multiplexer.
     - Placed timing report of the find loop at SS. Hold at the parent array's pins at FF after the clock tree.
     - Routed find loop +220 ps at SS, parent array read address hold +27 ps at FF, no hold cell in the loop.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - C1
     - serious
     - A one-track event behind a full one reached its fit and hand-off while the earlier event's list still
       waited for its slot, or while its readback after a cut still used the accumulator and top-8 list.
     - The next event's fit waits for the previous hand-off, and its hand-off waits until the previous list has
       been sent.
     - ``test=cut_then_short`` (a short event right behind a truncated one) and ``test=short``.
     - ``test=short`` passed, and ``test=cut_then_short`` puts one-track and short events right behind cut ones on
       the same lane, each list exact and in its slot.
   * - C2
     - serious
     - An asynchronously asserted reset reached synchronous-reset flops with the skew of its tree, so a vertex
       word could be corrupted while ``vtx_valid`` stayed high, and ``trk_ready`` could fall too late for the
       receiver's 810 ps budget.
     - Both edges of each reset are synchronized. ``trk_ready`` and ``vtx_valid`` fall from their flops a cycle
       before the other logic is reset.
     - ``test=core_reset``.
     - ``test=core_reset`` passed.
   * - C3
     - serious
     - An unconditional load at the end of a core reset could capture a snapshot that an APB write was changing,
       and a toggle synchronizer cleared by the reset would never see that write.
     - The toggle synchronizer and edge detector run through the core reset, and the core loads on every cycle of
       its reset and on each toggle change.
     - ``test=reset_sweep``.
     - ``test=reset_sweep`` passed after the status fix below. The loads in reset were replaced later (crossings
       around resets, below).
   * - C4
     - serious
     - A path-halving write could meet a find read on the same parent word, whose read data the macro's views do
       not define.
     - The halving write is dropped when it would meet a read on the same word. The register file's simulation
       model reports an error on such a collision.
     - Every bench run, through the model's error.
     - No collision in any run.
   * - C5
     - serious
     - After a core reset in mid-event the rest of the event was taken as a complete new event, while the source
       took it as the rest of the old one.
     - The interface states the rule: after a core reset the source discards the rest of the interrupted event and
       resumes with the next event's first track.
     - ``test=core_reset``.
     - ``test=core_reset`` passed.

Found by the bench
------------------

The reset sweep found one fault that neither round had named. A status read whose access edge met the start of a
core reset returned a value that no capture had written, because the core's acknowledge followed the request
through the reset while the holding register kept its power-up content. The holding register was then made to
capture on every cycle of a core reset, which was itself replaced later (crossings around resets, below).
``test=reset_sweep`` passes from random start states since then.

The ``test_mode`` run found a second one. With ``test_mode`` high and ``scan_en`` low every list left with each
word equal to its last word (lane 0 sent ``3681ff5600064006`` nine times). The words of each result buffer in
``pvf_vtx_out`` load under their clock gate alone, and ``test_mode`` held the gates open, so every word took the
lane's hand-off data in every cycle. The gates' test enable is now ``scan_en``, so they open only in scan shift,
and the run passes.

Late change
-----------

The weight-saturation change was reviewed from its section in the specification and its RTL patch, before the
ECO script was written, by a reviewer who had written neither. The reviewer linted both revisions and re-timed the
base database, and worked the crossing, the resets, the event boundary, scan, hold near the macros and the cell
budget cycle by cycle. The crossing, the reset cases, the event boundary and the function held. These faults
were found in what surrounds the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - E1
     - serious
     - The enable's copy from ``u_apb_regs`` to ``u_cfg_sync`` is a new clock-domain crossing that no entry of the
       sign-off configuration named, so the crossing check would fail it.
     - The ECO configuration lists it as a qualified crossing, loaded with the windows.
     - Sign-off crossing check of the ECO revision.
     - ECO sign-off (run 10): crossings passed, one qualified crossing from ``u_apb_regs.saturate_enable``.
   * - E2
     - serious
     - The ``CTRL`` read path ends at the output ``apb_prdata[0]`` without a register. An ECO that copies only the
       cones of changed registers would read ``CTRL`` as 0 while the enable is 1.
     - Changed outputs are copied like changed registers.
     - Equivalence of the ECO netlist with the patched RTL, and a ``CTRL`` read after an APB reset.
     - Run 10: equiv proved ``apb_prdata[0]`` with all 101 outputs, and ``test=saturation`` reads ``CTRL`` after each reset.
   * - E3
     - serious
     - With the enable on from reset, the base bench's register checks (``CTRL`` reads 0, also after writing all
       ones) and every event with a track above 100 GeV no longer match, and nothing tests that the block equals
       the base revision with the enable clear.
     - The patched bench and model follow the enable. A run clears ``CTRL`` first and checks the base vectors.
     - ECO bench runs, on the RTL and the routed netlist.
     - ``test=saturation`` passed in run 10, with the cleared enable matching the base revision's expected vectors.
   * - E4
     - minor
     - No run made a weight of exactly 400 or 401, and only a ``CTRL`` write during a fit shows whether
       ``saturate`` is loaded at the fit's start alone.
     - Directed tracks at pt 6399 to 6431 and 65535 in one component, and ``CTRL`` toggled during full events,
       each list equal to the all-capped or the all-uncapped result.
     - ECO bench runs.
     - ``test=saturation`` passed. A copy of the RTL whose ``saturate`` loads every cycle failed it.
   * - E5
     - minor
     - The plan had the new flops both behind their neighbours' clock gate and on ungated leaves.
     - Each new flop takes an ungated leaf of its own clock, as its RTL has no gate.
     - Clock report of the ECO revision and the frozen check.
     - Run 10: frozen passed with the five flops as the only clock-tree changes, and the clock report passed.
   * - E6
     - minor
     - Resets that do not overlap leave the core's copy at its old value until the toggle after the APB reset.
     - The specification states the case and asks for overlapping resets at power-up.
     - ECO bench run with a core reset, then an APB reset later.
     - ``test=saturation`` (core reset, then an APB reset 300 ns later) passed.
   * - E7
     - minor
     - The new short paths into the flops (``saturate`` to ``weight``, the new scan hops) can miss hold at FF,
       where the base block's worst hold slack is about 11 ps.
     - The ECO's repair is limited to its own endpoints, and its hold buffers count in the 400-cell budget.
     - ECO sign-off timing at FF in both modes.
     - Run 10: hold +3.8 ps at FF, as in the base revision. The ECO's repair added one buffer and no hold cell.

Spare cells
-----------

The spare-cell plan of release 1.1 (specification, floorplan section) was reviewed before any of its scripts was
written, by a reviewer who had not written it. The reviewer mapped the late change's cones onto the spare types
lane by lane, measured the release 1.0 layout for group places, reach and hold, and recounted the cost. The lane
cones fit twice over (27 gates a lane), the counts, areas and sinks were as stated, and every lane group reaches its
weight registers within 21 um. These faults held, and the plan was changed before the scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - S1
     - serious
     - The APB group (29 gates, at most 4 of a type) cannot take the new ``CTRL`` bit even once: the change needs
       at least 19 gates, 7 of them AND2.
     - The APB group is sized from that cone twice over (14 AND2, 8 NOR2 and 54 spares in all).
     - The ECO revision made from spares, and its record of spares used a group.
     - Run 12: the APB group gave 18 of its 54 spares (17 gates and a flop) and keeps 36.
   * - S2
     - serious
     - The plan did not say where a cone stops. Copied back to registers and ports, as release 1.0 did, the APB
       cone is 43 gates and the synchronizer's holds an XNOR2 that its group lacked.
     - Cones are cut at every base net of equal value on the same random patterns, and the equivalence checks
       prove the result. The synchronizer group has an XOR2 and an XNOR2.
     - equiv and rtl of the sign-off command on the ECO revision.
     - Run 12: the cut took 13 base nets and left 76 of 112 cone gates; equiv and rtl passed.
   * - S3
     - serious
     - Halfway between the weight registers and the sorted store's read-data pins is 2.3 to 5.1 um from the macro
       in every lane, and "8 um from any macro" gave no direction and no reference point.
     - The whole group box keeps 8 um from every macro, the centre moving from the pins towards the registers.
     - The placement check's distance from each spare to the macros, with a bad case that moves one nearer.
     - Run 11: nearest spare 8.4 um from a macro; the bad case fails at 2.7 um.
   * - S4
     - minor
     - The enable's net from the synchronizer to the three lanes spans about 183 um, with one spare buffer.
     - The synchronizer group has three buffers, and a long net may take one.
     - Slew and capacitance of the ECO revision's nets.
     - Run 12: the enable's net needed no buffer; electrical passed with none over its limit.
   * - S5
     - minor
     - No rule for hold in a metal-only change, and ``HB1xp67`` is on the flow's don't-use list.
     - Every changed endpoint must keep the flow's hold margin, from a spare hold buffer if need be. The don't-use
       entry keeps every ``HB1xp67`` a spare.
     - ECO timing at FF.
     - Run 12: the change's 41 endpoints have at least 32.6 ps of hold at FF on the flow's extraction; no hold buffer was needed.
   * - S6
     - minor
     - The ECO configuration names ``u_apb_regs.saturate_enable`` and ``u_cfg_sync.saturate_enable``, which do not
       exist once spares keep their names.
     - The stage writes which spare became which register, and the crossing entry names those spares.
     - crossings of the sign-off command on the ECO revision.
     - Run 12: the crossing entry names spare_apb_SDFHx1_0 and spare_sync_SDFHx1_0, and crossings passed.
   * - S7
     - minor
     - "An ungated leaf" does not exist before the tree is built, and a chain that ends on a spare flop could end
       on a synchronizer's first stage after a later change.
     - Spare flops go on the root net of their clock, and no chain ends on a spare.
     - The placement check of clock roots and chain ends.
     - Run 11: the placement check passed on the spare flops' clock roots and the chain ends.
   * - S8
     - minor
     - The mapping recipe was not fixed: onto NAND2, NOR2, AOI21, OAI21 and inverters alone the lane cone takes 28
       NOR2 twice over, against 12.
     - The plan names the recipe: the team's synthesis, for area, with every type but the spares' marked don't-use.
       That gave 9 AND2 and 7 OR2 a lane, so the lane group has 16 OR2.
     - The ECO stage's mapping report.
     - Run 12: 93 gates (33 AND2, 26 OR2, 9 AOI21, 9 OAI21, 9 inverters, 4 NOR2, 3 NAND2), with free spares of every type left in every group.
   * - S9
     - minor
     - The vertex output registers span 148 um, so one group can be 100 um from a register that a fix touches.
     - Two vertex output groups, at the centres of its west and east halves.
     - The placement check.
     - Run 11: two groups of 38 at the two halves' centres; run 12 used one of their spares.
   * - S10
     - minor
     - The cost's 0.5% did not say of which area.
     - The cost is given as a share of the routed cell area.
     - The run record's figures.
     - Run 11: 618 cells of 54.9 um2, 0.54% of the routed cell area.

900 MHz speed grade
-------------------

The grade's plan (specification, 900 MHz speed grade section) was read by a reviewer who had not written it and
who had only the requirements, the grade's locked limits and the plan. The reviewer recomputed the slack shifts
(139 ps on paths inside ``core_clk``, 51 ps on the track input and 79 ps on the vertex output), the port budgets,
the power and IR scaling, the die and the cycle goals, and found them as stated. The plan was
reviewed after the trial synthesis and placement whose figures it quotes, and after the grade's settings and its
routed repair stage had been written for that trial. The faults below held in whole or in part, and the plan was
changed. None of the fixes needed a change to the grade's scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - G1
     - serious
     - The worst group (the parent array's read data into ``u_unionfind.second_valid``) needs +86.9 ps to reach
       the 10 ps margin. A placed result at the plan's gate of -55 ps, plus run 11's 47.5 ps gain from placement
       to routing, ends near -7.5 ps.
     - The plan says that placement has no timing repair, so its 5% gate only stops a grade that is far off, and
       that the repairs after the tree and at global route close the gaps. Each group's placed and routed slack
       goes into the run records.
     - Placed and routed slack of each group in the grade's run records.
     - Runs 13 and 14: placed -44.8 ps, +30.0 ps at global route, +42.9 ps routed on the flow's extraction
       and +54.8 ps at sign-off.
   * - G2
     - moderate
     - The reviewer read the test ports' 40% as a ceiling (444 ps) under the 500 ps budget, and found ``trk_ready``
       missing from the table of gaps.
     - No change to the budget, since the limit's second figure is the least ``-max`` that the constraints may
       set. ``trk_ready`` was added to the table (+91.2 ps at 1.111 ns), and the plan says why the test ports
       have no functional path.
     - sdc and slack of the sign-off command.
     - Run 14: sdc and slack passed; ``trk_ready`` has +136.5 ps.
   * - G3
     - moderate
     - Hold was planned at FF only, and the swap-back rule named no corner, while the requirements time hold at SS
       and FF.
     - Hold is repaired and swaps are taken back at SS and FF in both modes.
     - slack of the sign-off command, and the repair stage's summary.
     - Run 14: hold +38.8 ps at SS and +12.9 ps at FF; no swap was made, so none was taken back.
   * - G4
     - moderate
     - A later move of the parent array's clock leaf was bounded by the hold of the read address, which the move
       raises. The hold it costs falls on the read data into the registers, and the macros' 44 ps spread of
       arrival was set against the 30 ps bound that counts port registers only.
     - Useful skew is not used. The macros stand outside the port-register bound, and a leaf change would be made
       in the clock-tree stage with its setup gain and hold cost recorded.
     - The clock report, and setup and hold at the parent arrays.
     - Run 14: no leaf change; the macros' clock pins arrive 7.0 to 29.7 ps after the registers' mean at SS.
   * - G5
     - moderate
     - A clock change after the routed Vt swap would leave the swaps' hold checks stale.
     - No clock change follows the routed repair stage. Any leaf change is made in the clock-tree stage.
     - The stage order of the flow.
     - Run 14: the repair stage ran last, with no clock change after it.
   * - G6
     - moderate
     - The leakage estimate covered 5% SLVT, but the stage allows 28%, and the estimate named no corner.
     - From the kit's Liberty an SLVT inverter leaks 5.1 nW at the typical corner, so 28% adds about 0.2 mW. The
       power and IR checks both take the typical corner.
     - power and ir of the sign-off command, and the SLVT share check.
     - Run 14: 70.8 mW with 1.57 mW of leakage, IR drop 1.7899% (VDD) and 1.786% (VSS), SLVT 0%.
   * - G7
     - moderate
     - The plan put a miss in ``signoff/pending`` only after three attempts, while each miss stands there with its
       figure until it is closed.
     - Restated as the requirements give it, with what counts as an attempt, the release going on from the best
       routed database and the README saying that the grade is not signed off.
     - ``signoff/pending`` and the README.
     - Run 14: no miss, so no pending row.
   * - G8
     - moderate
     - Keeping 65% and 45% of the period does not keep the outside logic's share: its delay does not scale with
       the block's clock, so it must be 88 ps and 60 ps faster.
     - The plan says so, and gives the block's slack at the 800 MHz budgets (+19.1 and +114.7 ps). The
       integration notes give the grade's budgets.
     - Integration notes.
     - The integration notes' 900 MHz grade section.
   * - G9
     - moderate
     - No ECO revision of the grade was defined, and a cap at the fit's input would meet the grade's tighter
       accumulate and multiplier paths.
     - The grade is a base revision only. A later change would need its own timing on the grade's layout.
     - None in this release.
     - No ECO revision of the grade is built.
   * - G10
     - minor
     - The utilization after the 1% growth in cell area, the SLVT share's denominator and the steps' criteria were
       not stated.
     - The floorplan check's 70% ceiling, the share's count (standard cells with spares, without fill, taps,
       decaps and macros) and a criterion for each step are stated.
     - ``check_floorplan`` and ``vt_share`` on the grade.
     - Run 14: 56.9% placed utilization; SLVT 0% of 66,936 standard cells.
   * - G11
     - minor
     - Found by the grade's sign-off run, not by the review: the plan set the port registers' skew bound at 30 ps,
       taking the smaller of 5% of the period and 30 ps, while the sign-off holds them to 5% of the period (55.6 ps
       at 1.111 ns).
     - The plan gives the sign-off's bound, and the tree keeps its own 30 ps bound.
     - clocks of the sign-off command.
     - Run 14: port skew 9.6 ps against 55.6 ps.

Two-lane derivative
-------------------

The derivative's plan (specification, two-lane derivative section) was read by a reviewer who had not written it
and who had only the requirements, the derivative's locked limits and the plan, with the sections of the
specification that the plan relies on. The reviewer recomputed the outline and die from the cell and macro areas,
the macro places and the gap at the slices' meeting edge, the pin counts against each edge and channel, the deal
of events to two lanes, the 720-cycle gap against the lane schedule and the slot, the spare groups and spread
points, the scan chain lengths, the power and the drop, and found them as stated. The plan was reviewed after the
trial synthesis, placement and routing whose figures it quotes (run 16), and after the derivative's settings and
the flow's generalization to two lanes had been written for that trial. None of the fixes needed a script change.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - D1
     - moderate
     - The plan gave the bump rows but not the columns, and the block's word "checkerboard" reads as VSS columns
       25 um from the VDD columns. Four such columns of each rail need a die 191 um wide against 187.92 um, which
       leaves 6 VSS bumps and, scaled by the current a bump, a 2.66% drop.
     - The plan gives each rail's columns: VSS stands 6.25 um west of VDD (x = 10.57 to 160.57 um against 16.82
       to 166.82 um), so both rails keep four columns, 12 VDD and 8 VSS bumps.
     - The power sources written from the layout, and ir of the sign-off command.
     - Run 16: 12 VDD bumps (96 points) and 8 VSS bumps (72 points); drop 1.628% and 1.650%.
   * - D2
     - moderate
     - The plan's checks left out what the requirements ask of every level: CI's early pass and flow through
       placement, the equivalence proof, and the rebuild to GDS in ``make signoff``.
     - The plan names them: ``make signoff`` builds and judges the derivative, CI runs its bench, placement,
       floorplan check and early pass, and its netlists are proved by the sign-off command's equivalence and
       RTL checks, as CI's own proof stays the block's.
     - ``make ci`` and ``make signoff``.
     - Run 17: the release run built and judged the derivative with the other levels, and CI passed with its
       branch in 17.8 minutes.
   * - D3
     - minor
     - The locked bench goals (at most 720 cycles, exactly 1,536, no truncation) were not named.
     - Named in the plan's checks, with the run that measures them.
     - goals of the sign-off command on the workload.
     - Run 17: 720 cycles, 1,536 cycles, no truncated event.
   * - D4
     - minor
     - Only the pin order file was named among the hand-off views, and no ECO revision was ruled in or out.
     - The plan lists the views (GDS, LEF, Liberty at each corner in a session of its own, netlist, SPEF, SDC,
       pin order) and says that the derivative has no ECO revision.
     - The views of ``make derivative``.
     - Run 17: every view written under ``build/pvf2lane/views``.
   * - D5
     - minor
     - The lane schedule's table of the block gave 100 cycles of readback and division and ended the hand-off at
       cycle 1393, while the cycle rule hands the header over at ``T + 8 + 9V``, 80 cycles after the take with
       eight vertices, and the slot argument rests on the rule's 89 cycles.
     - The table now agrees with the rule: 80 cycles, ending at 1364, and the hand-off by 1373.
     - ``test=deadline`` and the vector run, which predict every list from the rule.
     - Run 17: both pass at two lanes, as they do at three.
   * - D6
     - minor
     - The macros' power in the plan (36.5 mW) is not the locked 14.0 mW (2.0 and 1.0 mW a macro), and the plan
       did not say which figure the drop used.
     - The plan says that the sign-off's power check adds the specification's figures to the macros' Liberty
       power, 14.0 of the 36.57 mW, and that the drop is computed from that sum.
     - power and ir of the sign-off command.
     - Run 17: 42.38 mW, of which 36.57 mW the macros, and a drop of 1.628% and 1.650%.
   * - D7
     - minor
     - The core height before snapping is 111.65 um, not 111.3 um.
     - Corrected. The snapped 112.32 um is unchanged.
     - The floorplan check.
     - Run 16: core 179.28 x 112.32 um.
   * - D8
     - minor
     - Rounding each side lands at 51.5% against the 52% start. The pair of 82 by 52 steps gives 52.1% at 1.58:1.
     - No change. The plan keeps the block's rule of rounding each side, and gives the check's 2-point tolerance.
     - The floorplan check.
     - Run 16: sized for 51.5%, passing.
   * - D9
     - minor
     - Lane 0's channels are 0.074 um narrower than the table, not one site, and lane 1's east macros end
       0.020 um inside the core edge.
     - Corrected in the plan.
     - The floorplan check's macro rule.
     - Run 16: passing.
   * - D10
     - minor
     - The 30 ps skew bound was not defined and the sign-off's 62.5 ps port-skew bound not given, hold was given
       at FF only, and the block's sections describe the M8 and M9 mesh in two ways.
     - The plan separates the tree builder's 30 ps (``CTS_MAX_SKEW``) from the sign-off's 5% of the period, gives
       hold at SS as well, and states the mesh of the grid script (2 um straps, four of each net in 50 um).
     - clocks and slack of the sign-off command.
     - Run 16: port skew 6.9 ps; hold +37.2 ps at SS and +13.8 ps at FF.

ECO revisions on fewer masks
----------------------------

The plan for release 1.4 (specification, "Fewer masks and the derivative's change") was read by one reviewer with
only the requirements, the derivative's locked limits, the plan and the run records it cites. The reviewer worked
the cases below. The stage's held route was drafted while this review ran, and was changed after it where the
fix column says so. Its rows are numbered M1 to M15, apart from the late change's E1 to E7.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - M1
     - serious
     - A net that gains a pin is rerouted whole on M2 to M5, which can slow its old sinks, and on the block
       ``fit_start`` and three read-data nets lose their M6 and M7 wiring, so no mask is won back.
     - The change routes up to the highest layer that the rerouted nets already alter (M7 on both products), so
       long nets keep low resistance at no further mask. The old sinks' delay is measured, not estimated.
     - The flow's slack at SS before and after the change, and sign-off setup.
     - Run 19: the block loses 0.6 ps and the derivative 0.0 ps at SS in the flow.
   * - M2
     - serious
     - The isolation buffer's own wire is not counted, so a buffer 25 um away can cost more than the direct tap.
     - The stage takes the buffer only when it stands nearer the driver than the farthest new load.
     - The stage's ``isolated`` and ``direct`` lines.
     - Run 19: four block taps isolated, buffers 14 to 30 um from their drivers against loads 27 to 70 um away.
   * - M3
     - moderate
     - The 2 ps a micron rests on two taps of one inverter.
     - The summary gives each tap's slack after the change beside its slack before.
     - ``tap`` and ``tap_after`` lines of the stage summary.
     - Run 19.
   * - M4
     - moderate
     - The 10 ps budget is not checked anywhere, and the flow's worst slack is 12 to 18 ps below sign-off's.
     - A goal ``eco_setup_slack_ns`` in each ECO configuration (0.0705 and 0.0702 ns), and the stage stops when
       SS setup falls more than 10 ps below the base on the same extraction.
     - goals of the sign-off command.
     - Run 19.
   * - M5
     - moderate
     - The held layers follow the result, and the count leaves out nets that only lose pins.
     - The stage reports the highest base layer of every net it reroutes, gained or lost, and the layer comparison
       fails on any net rewired whose pins did not change.
     - ``rerouted_base_top_layer`` in the summary, ``untouched_nets_rerouted`` of ``make eco-layers``.
     - Run 19: M7 on both products, untouched nets 0.
   * - M6
     - moderate
     - A port's own net could be tapped, which changes the port's load.
     - None needed. The stage resolves a port to the net behind its input buffer for every choice.
     - The summary's ``tap`` lines.
     - Run 19: every port tap lands behind its input buffer.
   * - M7
     - moderate
     - The cut is made on the synthesized netlist, whose gates repair may have removed.
     - The cone script reads the base final DEF and offers only drivers that stand in it.
     - A derivative stage run, whose first attempt stopped on ``_43167_``.
     - Run 19: 56 cone gates and 12 cut nets at two lanes, against 54 and 14 in the plan's trial.
   * - M8
     - moderate
     - Nothing checks spare use by group or bounds how far a gate borrows from another group.
     - Release 1.5: the stage stops when a gate's nearest free spare, or a register's nearest hold buffer, lies
       beyond the spare plan's group spacing, and the ECO levels' floorplan check fails on a taken spare farther
       than that from the pins it connects. The run record gives the use by group.
     - ``spare_reach`` of the stage summary and of the floorplan check, with its self-test.
     - Run 23: neither ECO revision changes; run 24 on the grade.
   * - M9
     - minor
     - Figures disagree (93 to 65 mapped gates is 28 fewer, run 12's lanes took 15, 25 and 23 gates).
     - Corrected in the plan.
     - None.
     - Corrected.
   * - M10
     - moderate
     - The hold rule takes a far ``HB1xp67`` before a near ``BUFx2``, checks only the change's endpoints, and its
       40 ps failing case never reaches the stop.
     - The rule is written (run 21). It still takes the nearest ``HB1xp67`` before a nearer ``BUFx2``: the longer
       wire adds hold, and the change's endpoints keep over 500 ps of setup. Only the change's register inputs are
       checked, since a tap or isolation buffer only slows the other paths that it joins. The failing case is
       raised to 60 ps, above every change endpoint, and a case at 300 ps reaches the stop.
     - ``make eco-hold-trial`` on both products; the same at 300 ps.
     - Run 21: 5 buffers on the derivative (change endpoints' hold at FF from 47.7 to 71.3 ps) and 7 on the block
       (37.4 to 63.6 ps), each trial passing its routed hold check; the 300 ps case stops.
   * - M11
     - minor
     - The crossing entry names ``_0`` flops, which holds only if the stage takes the lowest free flop.
     - None needed. The stage takes the group's free flop of the lowest name.
     - crossings of the sign-off command.
     - Run 19.
   * - M12
     - moderate
     - A copy of the block's ECO configuration would judge the derivative on the block's die and lane count.
     - ``signoff/pvf2lane_eco.toml`` includes the derivative's limits, starts at its final DEF and reads a design
       file at two lanes.
     - ``signoff validate`` and the sign-off run.
     - Run 19.
   * - M13
     - serious
     - Found in run 19, not by the review. Drivers that agree on the cone script's random patterns need not be
       equal. Taking the one of most slack picked an ``AO21`` on the derivative that is another function than the
       first listed driver.
     - The stage takes the first listed driver that stands in the layout, and slack is won by isolation alone.
     - equiv and rtl of the sign-off command on both products.
     - Run 19: the block's equiv passes. The derivative's fails with either driver, for a cause not yet found.
       Run 21 found it (M14).
   * - M14
     - serious
     - Found in run 21. The cut named gates of the base's synthesized netlist, but repair had rewired the layout:
       ``_39496_`` drives the complement there of what it drives in the synthesized netlist, so the derivative's
       APB enable copy took an inverted reset term, and no random pattern could tell.
     - The cut reads the base layout's netlist, and the equivalence tool proves each pair that it uses equal over
       the shared leaves; an unproved pair is dropped and the cone grows through it.
     - The cone script's proof report (pairs proved and refuted), equiv, rtl and gatesim of the sign-off command.
     - Run 21: 18 pairs proved and 2 refuted on the derivative, 20 and 3 on the block; the derivative's sign-off
       passes; the block's DEF is unchanged.
   * - M15
     - minor
     - Found in run 21. The plan put hold buffers in after the route, which needs a second held route, and the
       placement estimate of hold is off by up to 3.5 ps (block: 40.9 estimated, 37.4 routed).
     - The rule acts before the route on the placement estimate, with a guard of 5 ps, and the routed check
       after extraction still stops the stage under ``HOLD_MARGIN``.
     - ``make eco-hold-trial``; without the guard, the 60 ps trial stopped at 59.7 ps after routing.
     - Run 21.

The grade's change
------------------

The plan for release 1.5 (specification, late change section, "The grade's change") was read by one reviewer who
had no part in it, with only the requirements, the grade's limits and ECO configuration, that section and the
run records it cites (runs 14, 19, 21 and 23 with the plan's outputs). The reviewer worked the cases below from
those files and ran no tool. The rows went in before the stage ran on the grade. Rows are numbered GE1 to GE9.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - GE1
     - moderate
     - The stage's stop at 10 ps below the base is taken in the flow's timing, whose gap to sign-off differs from
       path to path (18.4 ps on the block's worst path, 10.8 ps on run 12's tap path, 11.9 ps on the grade's), so
       a tap path left at flow +33 ps passes the stop and can miss the sign-off goal of +44.8 ps.
     - The plan no longer counts on the stop for the goal. The sign-off goal ``eco_setup_slack_ns`` judges the
       result; the stop stays a guard against a gross loss.
     - goals and slack of the sign-off command; the worst tap paths in the flow and in sign-off.
     - Run 24.
   * - GE2
     - moderate
     - The isolation rule's reach differs per tap (22.5 to 82.8 um), the 2 ps a micron was measured only at 32
       and 70 um, the rule does nothing when no buffer stands nearer than the loads, it ignores the tapped net's
       whole reroute, and the plan did not name the endpoints behind the tap slacks.
     - The plan gives each tap's reach and the measured range of the figure. ``eco-plan`` names the endpoint of
       each tap's worst path. The rule is not changed; the tap's slack after the route is the judge.
     - ``tap`` and ``tap_after`` lines of the stage summary; ``plan_timing.txt``; sign-off slack.
     - Run 24.
   * - GE3
     - moderate
     - The borrowing bound is one figure for the layout (68.4 um), so it allows more than one step for every
       group but lane 2's and for the spread points, and the plan's "the next group but no farther" was wrong.
     - The plan's reason is corrected. A bound for each group is not written. Long nets of a far spare are the
       drive rule's (a spare x1 reaching beyond 40 um drives through a spare buffer).
     - The stage's ``spare_reach`` line and the floorplan check's ``spare_reach`` item with its self-test.
     - Partly mended. Run 24 gives the grade's figures.
   * - GE4
     - minor
     - The grade's group spacing was stated, not measured, and run 23's self-test reports 66.6 and 62.1 um
       against 68.4 and 63.2 um.
     - The stage prints the spacing of each layout. Run 23 says why the failing case's spacing is lower: the
       traded cells move their groups' centres.
     - ``spare_reach`` in the grade's stage summary and floorplan check.
     - Run 24.
   * - GE5
     - minor
     - The +772.6 ps quoted for the enable's crossing belongs to the ``zwin[0]`` path; the enable's own path has
       no figure before the change.
     - The plan says so, and takes the enable's figure from the stage's change endpoints and from sign-off.
     - ``change_endpoints`` of the stage summary; crossings and slack of the sign-off command.
     - Run 24.
   * - GE6
     - minor
     - Hold was carried over from the block and the derivative. The grade's cone is its own, the APB port group
       keeps only +20.6 ps of hold at FF, and no hold trial had run on the grade.
     - The plan gives the block's figures as a guide only and lists the hold trial among the grade's checks.
     - The stage's hold estimate and routed check; ``make VARIANT=pvf900_eco eco-hold-trial``.
     - Run 24.
   * - GE7
     - minor
     - The edits file's header names the synthesized netlist only, so it does not show that the cut read the
       layout's netlist, as run 21's mend requires.
     - The header names the layout netlist that the cut read.
     - Header of ``eco_edits.tcl``.
     - Mended.
   * - GE8
     - minor
     - Run 23's excerpt leaves out the M3 and M2 lines of the tap layers (6 of 55 nets).
     - Added.
     - Run 23.
     - Mended.
   * - GE9
     - minor
     - The Layers section says that a net that only loses pins keeps its wiring less the dead branches, while
       runs 19 and 21 reroute such nets in whole.
     - Corrected: such nets are rerouted in whole, and trimming is not written.
     - ``untouched_nets_rerouted`` of ``make eco-layers``.
     - Mended in the text; trimming stays open.

The reviewer found no fault in the counts and arithmetic, in the spares of each lane (the fullest lane group keeps
73% free), in the grade's worst sign-off path (not tapped), in the change endpoints' setup, or in the masks
prediction.

32-bit memory derivative
------------------------

The plan for release 1.6 (specification, "32-bit memory derivative", as first written with a 4.32 um gap between
the halves of a store) was read by one reviewer who had no part in it, with the requirements, the level's locked
limits, the kit's LEF and Liberty of the three macros, the flow scripts that the plan names, and the log and DEF of
the level's first floorplan. The reviewer computed the cases below from those files and ran no tool. The rows went
in before the level's trial placement ran. Rows are numbered P1 to P16.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - P1
     - note
     - The kit views agree with the plan: 75 signal pins on M4 at one edge of the 8.36 by 42.00 um half, 139 on
       the 256x64, and the same Liberty but for width and area (218 ps to data, 50 ps setup and hold, 25 fF clock).
     - None.
     - None.
     - Recomputed, matched.
   * - P2
     - note
     - The macro places, gaps, channel widths and pin counts of the first plan were recomputed from the placement
       rule and matched the floorplan log. Lanes 0 and 1 move their east ``u_lo`` a site for the wide-metal spacing.
     - The places change with the gap (P3); the plan's table gives the new ones from the floorplan log.
     - Floorplan check item ``macros``.
     - Run 26.
   * - P3
     - serious
     - With a 4.32 um gap the accumulator's near half covers 14 of the block's south pins: ten APB data pins in lane
       0 (x = 55.93 to 58.09 um) and ``scan_in[4]`` to ``scan_in[7]`` in lane 2 (201.61 to 203.53 um). The pins can't
       move, and the pin item of the floorplan check would fail on all 14.
     - ``MACRO_PAIR_GAP`` is 1.08 um, enough for one via stack at each of the far half's pins. ``u_hi`` of the
       accumulator then starts at 59.13 and 204.66 um, east of the last pin of lanes 0 and 2.
     - Floorplan check item ``pins``; ``make pin-order-base``.
     - Run 26: both pass.
   * - P4
     - note
     - The far half's pins are 0.024 um M4 squares inside its M4 obstruction, on the M4 tracks, so they are reached
       from the gap only. The wide-metal spacing to ``u_hi``'s obstruction takes 0.072 um of the gap. Pin access was
       not run.
     - None.
     - Pin access and DRC at the trial's detailed route.
     - Run 26: no violation.
   * - P5
     - minor
     - The macro grid stops at the macro outlines, so a gap has no M5 straps of it (the plan said a third of the
       tracks). Over ``u_hi`` the M6 straps and their spacing take 38% of the 656 tracks, leaving 409, and M7 runs
       north and south, so all of ``u_lo``'s nets cross ``u_hi`` on M6.
     - The plan states the layer directions and these figures.
     - Congestion map and global route overflow at the gaps and at ``u_hi``'s pin edges.
     - Run 26: no overflow; under 10% of a gap's M5 and about a third of the free M6 over a near half in use.
   * - P6
     - serious
     - A lane spare group needs 36 um of channel (a 20 by 12 um box, 8 um from every macro). The 30.52 um north
       channel can't hold it, so the groups would fall into the centre band, at 42.0 to 46.7 um from their sorted
       store's ``rd_out[26]`` (now on ``u_lo``), against the check's 40 um, with the block's weight register places.
     - The 1.08 um gap leaves north channels of 37.0 um. The trial's lane 0 group still fell 41.2 um from its read
       data, since its weight registers sat in the channel and a 20 um box had 1 um of play there. A lane group's
       box now stands on end in this level (12 by 20 um).
     - Floorplan check item ``spare_cells`` at the trial placement.
     - Run 26: failed once, then passed.
   * - P7
     - note
     - The spread points stay at 15 of the 24 candidates, against a minimum of 12. They need only clear the halos,
       not the 8 um of the lane groups, as the plan said.
     - The plan is corrected.
     - Floorplan check item ``spare_cells``.
     - Run 26.
   * - P8
     - note
     - Confirmed from the RTL: the accumulator's read data goes only to ``u_divide``, its write data comes from
       ``u_fit``'s complete registers, and an assertion keeps writes and readback apart, so no loop runs through it.
       The parent arrays keep the block's places and M5 straps.
     - None.
     - None.
     - Recomputed, matched.
   * - P9
     - minor
     - The south channel that holds ``u_unionfind`` narrows, so the find loop's budget and the block's worst path
       into ``u_unionfind.second_valid`` (+14.6 ps placed and +80.5 ps at sign-off in run 11) need a measurement.
     - None before the trial.
     - ``make path_groups`` and placed and routed setup on the trial.
     - Run 26: find loop +197.9 ps (block +209.0), and the worst path moved to the divider (+53.0 ps at sign-off,
       not traced).
   * - P10
     - minor
     - The Liberty has 74 inputs with hold on the 256x64, 42 on the half and 142 on the parent array, so the block
       has 1,092 and this level 1,182, not 1,119 and 1,209 (the increase of 90 stands). The gaps hold no rows, so
       every hold buffer of ``u_lo`` stands at least 14.9 um from its pins.
     - The plan's counts are corrected. The estimate of at most about 4,500 hold buffers stands.
     - Hold buffers and the worst macro input hold at FF on the routed trial.
     - Run 26: 4,421 hold buffers; the thinnest store input keeps +27.7 ps at FF in the flow.
   * - P11
     - serious
     - A half draws the Liberty power of a whole 256x64 (2.28 mW), so the workload is about 84 mW and the block's
       1.596% drop scales to 2.12%. Four halves have 6 M5 strap pairs of the macro grid, not 8, twelve have one M7
       strap of a net, and the macro grid's pitches are fixed in the power grid script, so the plan's mitigation in
       this level's settings has nothing to act on. The 32 missing M6 to M7 vias at x = 147.54 um are the block's too.
     - The drop is measured on the routed trial before any grid change; a change, if needed, is made a setting with
       the block's value as its default.
     - Sign-off ``power`` and ``ir`` on the routed trial, with the drop map read at the halves.
     - Run 26: 83.8 mW, drop 1.71% and 1.75%, worst at the parent arrays, so no grid change.
   * - P12
     - minor
     - The locked 1.0 mW for each half keeps a store at the block's 2.0 mW. The Liberty gives a half the clock power
       of a whole macro, so the stated reason of half the bits is the lock's reading, not the kit's.
     - The plan says so, and gives the drop's margin.
     - Sign-off ``ir``.
     - Run 26: at 2.0 mW a half, 101.8 mW and a drop of 1.87%.
   * - P13
     - note
     - The rest of the locked limits are the block's, the macro area equals the block's (7,022.4 um2) and the die of
       32,822.5 um2 lies inside 32,400 to 33,200 um2. No limit misstates the requirements.
     - None.
     - Sign-off ``lock``.
     - Recomputed, matched.
   * - P14
     - minor
     - The level's settings named a feed point file that no configuration read.
     - The level reads the block's feed points, and ``make VARIANT=pvf32 power_sources`` must leave that file as
       it is.
     - ``git status`` after ``make VARIANT=pvf32 power_sources``.
     - Run 26: unchanged.
   * - P15
     - note
     - Each of the 21 macros gets its leaf buffer, but ``u_lo``'s clock pin faces the gap, which has no rows, so its
       buffer stands beyond ``u_hi`` and its clock wire crosses ``u_hi``, a few ps later than ``u_hi``'s.
     - None.
     - Clock report, macro arrivals at SS and FF.
     - Run 26: ``u_lo`` from 0.4 ps earlier to 3.4 ps later at SS.
   * - P16
     - note
     - The fit reads ``sorted_rdata[63:20]``, so the weight (``pt``, bits 31:20) comes from ``u_lo``, not from
       ``u_hi`` as the plan said. Harmless at +905.9 ps.
     - The plan is corrected.
     - None.
     - Mended in the text.

Crossings around resets
-----------------------

Two faults in the data crossings were reported after release 1.5, each with its failing case worked at the times
that the constraints allow. Both crossings were timed as ``qualified``, but around a reset each one could hand over
a value that was neither the old nor the new one. Two-state simulation takes whole words, so the bench showed only
the timing of each case. Rows are numbered X1 and X2.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 20 12

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - X1
     - serious
     - After three window writes (toggle at 0), ``core_rst_n`` low for 40 ns and ``apb_rst_n`` falling 13 ns
       later. The APB reset set ``ZWIN`` and ``TWIN`` to their reset values at 537.300 ns without a toggle edge,
       and the core, which loaded the snapshot on every cycle of its reset, loaded it 0.825 ns later. Each of the 11
       changing bits could be old, new or metastable until the APB reset ended.
     - The registers stand still through an APB reset and take their reset values with a toggle flip after it.
       The core loads only on a toggle, in its reset too, and takes the reset values itself while it sees both
       resets.
     - ``make crossing`` (case 1, the fall and rise sweeps), on every level's RTL.
     - Fails on the RTL before the fix, passes after it.
   * - X2
     - serious
     - Five events, a read of ``EVENTS``, and ``core_rst_n`` falling 20.3 ns after the core's acknowledge. The core
       captured the status on every cycle of its reset, so the hold changed from 5 to 0 while the acknowledge
       crossed, and the APB side copied it 0.425 ns later. Any mixture of 5 and 0 could be returned until the next
       capture.
     - The core captures only on a request toggle, in its reset too.
     - ``make crossing`` (case 2, the sweeps).
     - Fails on the RTL before the fix, passes after it.
