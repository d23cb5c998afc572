Runs
====

One line for each run that decided something. Timing is at SS in functional mode, setup WNS and TNS in ps; hold
is the worst hold slack over SS and FF. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - trial synthesis, 3 lanes
     - 806a1e0
     - synthesis
     -
     -
     -
     -
     -
     - 8,429.7
     - 57,221
     - 01-trial-synthesis
   * - trial synthesis, 2 lanes
     - 806a1e0
     - synthesis
     -
     -
     -
     -
     -
     - 5,686.4
     - 38,353
     - 01-trial-synthesis
   * - placement
     - 806a1e0
     - placement
     - +40.1
     - 0
     -
     -
     -
     - 9,666.1
     - 60,318
     - 02-placement
   * - routed, first sign-off timing
     - 24a0fb3
     - GDS
     - +67.1
     - 0
     - +9.7
     - 0
     - 0
     - 10,011.8
     - 63,626
     - 03-clock-tree-and-routing
   * - first whole sign-off
     - 1ddcb06
     - sign-off
     - +68.7
     - 0
     - +11.2
     - 0
     - 0
     - 10,070.9
     - 64,004
     - 04-first-signoff
   * - second whole sign-off
     - c2bd516
     - sign-off
     - +69.0
     - 0
     - -36.8
     - 0
     - 0
     - 10,028.5
     - 63,551
     - 05-second-signoff
   * - sign-off from a clean checkout
     - edd2b7b
     - sign-off, PASS
     - +63.8
     - 0
     - +9.2
     - 0
     - 0
     - 10,022.8
     - 63,641
     - 06-clean-signoff
   * - make signoff from a clean checkout
     - 93a6636
     - sign-off, PASS, own checks pass
     - +63.8
     - 0
     - +9.2
     - 0
     - 0
     - 10,022.8
     - 63,641
     - 07-clean-make-signoff
   * - make signoff after the constraint procedure
     - ce32c17
     - sign-off, PASS, own checks pass
     - +69.8
     - 0
     - +10.1
     - 0
     - 0
     - 10,068.7
     - 63,837
     - 08-final-signoff
   * - make signoff after the clock gates moved to scan_en
     - f982d70
     - sign-off, PASS, own checks pass
     - +67.3
     - 0
     - +3.8
     - 0
     - 0
     - 10,020.5
     - 63,348
     - 09-scan-enable-signoff
   * - ECO revision, same make signoff
     - f982d70
     - sign-off, PASS, own checks pass
     - +67.0
     - 0
     - +3.8
     - 0
     - 0
     - 10,031.7
     - 63,462
     - 10-eco-signoff
   * - hold margins alone, no spares (trial)
     - 4a4cfd2
     - GDS, sign-off slack, power and IR only
     - +81.6
     - 0
     - +14.4
     - 0
     - 0
     - 10,131.2
     - 64,828
     - 11-spares-signoff
   * - release 1.1 base with spares, make signoff
     - 2bc5703
     - sign-off, PASS, own checks pass but one self-test's bad case (mended)
     - +80.5
     - 0
     - +14.2
     - 0
     - 0
     - 10,181.7
     - 65,525
     - 11-spares-signoff
   * - release 1.1 ECO revision in metal, same make signoff
     - 2bc5703
     - sign-off, PASS, own checks pass
     - +51.9
     - 0
     - +14.2
     - 0
     - 0
     - 10,181.7
     - 65,525
     - 12-metal-eco-signoff
   * - release 1.1, make signoff --release, both revisions
     - 1b94001
     - sign-off, PASS both, record within 2%, own checks pass
     - +80.5, +51.9
     - 0
     - +14.2
     - 0
     - 0
     - 10,181.7
     - 65,525
     - 12-metal-eco-signoff
   * - 900 MHz grade, trial B: synthesis with SLVT on offer
     - before b6953aa, uncommitted
     - placement
     - -57.7
     - -402.9
     -
     -
     -
     - 9,724.3
     - 61,671
     - 13-grade-trials
   * - 900 MHz grade, trial C: SLVT Liberty in the layout, 4,284 SLVT cells
     - before b6953aa, uncommitted
     - GDS
     - +41.1
     - 0
     - +13.9
     - 0
     - 0
     - 10,307.4
     - 66,860
     - 13-grade-trials
   * - 900 MHz grade, trials A and D: RVT and LVT, pins placed anew, sign-off
     - before 5be1e1c, uncommitted
     - sign-off, FAIL on record only, pins not the base's
     - +39.8
     - 0
     - +13.9
     - 0
     - 0
     - 10,323.9
     - 67,043
     - 13-grade-trials
   * - 900 MHz grade, trial E: the base revision's pins
     - ecafe11
     - GDS
     - +42.9 (flow)
     - 0
     - +13.6 (flow)
     - 0
     - 0
     - 10,316.8
     - 66,936
     - 13-grade-trials
   * - 900 MHz grade, signoff run --record, own checks
     - ecafe11
     - sign-off, PASS, own checks pass after the scan trace's fix (1c5f7de)
     - +54.8
     - 0
     - +12.9
     - 0
     - 0
     - 10,316.8
     - 66,936
     - 14-grade-signoff
   * - release 1.2, make signoff --release, three levels
     - 6788f7d
     - sign-off, PASS all three, record equal, own checks pass
     - +80.5, +51.9, +54.8
     - 0
     - +14.2, +14.2, +12.9
     - 0
     - 0
     - 10,181.7, 10,181.7, 10,316.8
     - 65,525, 65,525, 66,936
     - 14-grade-signoff
   * - 900 MHz grade, routed repair on a copy, margins 70 ps setup and 25 ps hold: 517 swaps, 2 taken back
     - 7a12134
     - routed repair, FAIL on hold as it must (13.6 ps under 25 ps)
     - +70.7 (flow)
     - 0
     - +13.6 (flow)
     -
     -
     -
     - 66,936
     - 15-vt-repair-take-back
   * - two-lane derivative, trial synthesis
     - 2cb1705
     - synthesis
     -
     -
     -
     -
     -
     - 5,690.1
     - 38,324
     - 16-derivative-trials
   * - two-lane derivative, trial placement
     - 2cb1705
     - placement, floorplan check PASS after two fixes to the check's rules
     - +82.3
     - 0
     -
     -
     -
     - 6,593.5
     - 41,157
     - 16-derivative-trials
   * - two-lane derivative, trial routing, sign-off command without the bench
     - 2cb1705
     - routed; physical checks pass, power and goals fail on the three-lane bench
     - +80.2
     - 0
     - +13.8
     - 0
     - 0
     - 6,898.6
     - 43,917
     - 16-derivative-trials
   * - two-lane derivative, sign-off --record, own checks
     - 2785179
     - sign-off, PASS, own checks pass
     - +80.2
     - 0
     - +13.8
     - 0
     - 0
     - 6,898.6
     - 43,917
     - 17-derivative-signoff
   * - 900 MHz grade, mutant check with the fixed isolated case
     - 1a64c04
     - mutants PASS, 101 caught
     -
     -
     -
     -
     -
     -
     -
     - 18-grade-mutant-101
   * - release 1.3, make signoff --release, four levels
     - 2446353
     - sign-off, PASS all four, record equal, own checks pass
     - +80.5, +51.9, +54.8, +80.2
     - 0
     - +14.2, +14.2, +12.9, +13.8
     - 0
     - 0
     - 10,181.7, 10,181.7, 10,316.8, 6,898.6
     - 65,525, 65,525, 66,936, 43,917
     - 17-derivative-signoff
   * - release 1.3, make signoff --release after the script tidy, four levels
     - f8c7d88
     - sign-off, PASS all four, record equal, own checks pass
     - +80.5, +51.9, +54.8, +80.2
     - 0
     - +14.2, +14.2, +12.9, +13.8
     - 0
     - 0
     - 10,181.7, 10,181.7, 10,316.8, 6,898.6
     - 65,525, 65,525, 66,936, 43,917
     - 17-derivative-signoff
   * - ECO revisions by the 1.4 stage, attempts 1 and 2 (taps by slack, then in order; held route)
     - 6612b2d
     - sign-off: block fails electrical (slew 350 and 341 ps), derivative fails equiv and rtl
     - +80.2 (derivative)
     - 0
     - +13.8 (derivative)
     - 0
     - 0
     - 6,898.6 (derivative)
     - 43,917 (derivative)
     - 19-eco-held-route
   * - ECO revisions by the 1.4 stage, attempt 3 (drive buffers), signoff run --record, own checks
     - 0211cb0
     - block PASS; derivative FAIL (gatesim, equiv, rtl, pending); own checks pass on both
     - +80.5, +80.2
     - 0
     - +14.2, +13.8
     - 0
     - 0
     - 10,181.7, 6,898.6
     - 65,525, 43,917
     - 19-eco-held-route
   * - derivative, survivors run one by one; track input traced
     - 33f2be5
     - no survivor caught; cause of the slack difference found
     -
     -
     -
     -
     -
     -
     -
     - 20-derivative-survivors-and-track-input

   * - ECO cut from the layout's netlist with a proof of each tap; derivative ECO revision, signoff run --record,
       own checks; hold rule and its trials
     - 2d20226 (record rows 268fdc5)
     - derivative ECO PASS (29 checks); block ECO DEF unchanged; own checks pass; hold trial acts on both products
     - +80.2
     - 0
     - +13.8
     - 0
     - 0
     - 6,898.6
     - 43,917
     - 21-eco-cut-proof-and-hold-rule
   * - release run 1.4, five levels, clean clone, 8 threads, 116.5 min; CI on clean clones
     - 001bb8d
     - SIGNOFF PASS on all five levels, record equal, every own check passing, exit 0; CI passed (13.6 min at
       b9b8db5)
     - +80.5 (base)
     - 0
     - +14.2 (base)
     - 0
     - 0
     - 10,181.7 (base)
     - 65,525 (base)
     - 22-release-1.4
   * - grade ECO plan: cone script alone and the grade's timing at the taps; spare reach bound on both ECO
       revisions
     - 97a0cd9
     - plan (no layout change); both ECO DEFs rebuilt unchanged
     - +42.9 (grade, flow)
     - 0
     -
     -
     -
     -
     - 58,158 (patched RTL, trial)
     - 23-grade-eco-plan-and-spare-reach
   * - grade ECO revision, ECO stage and sign-off (``--record``)
     - 97a0cd9
     - SIGNOFF PASS (29 checks); own checks and hold trial pass; masks miss listed
     - +51.4
     - 0
     - +12.9
     - 0
     - 0
     - 10,316.8
     - 66,936
     - 24-grade-eco-signoff
   * - release run 1.5, six levels, clean clone, 8 threads, 262 min; CI on a clean clone; setup stop trial
     - 06d6556
     - SIGNOFF PASS on all six levels, record equal, every own check passing, exit 0; CI passed (30.3 min);
       ``eco-setup-trial`` at 6a0bb8d stops the grade's stage at 0 ps
     - +80.5 (base)
     - 0
     - +14.2 (base)
     - 0
     - 0
     - 10,181.7 (base)
     - 65,525 (base)
     - 25-release-1.5
   * - 32-bit memory derivative, trial placement
     - 95cdb18
     - placement, floorplan check failed (lane 0 spare group 41.2 um from its read data)
     - +1.5
     - 0
     -
     -
     -
     - 9,737.4
     - 61,218
     - 26-memory-derivative
   * - 32-bit memory derivative, sign-off
     - faec1e0
     - SIGNOFF PASS pvf32, recorded
     - +53.0
     - 0
     - +14.8
     - 0
     - 0
     - 10,227.8
     - 65,987
     - 26-memory-derivative
   * - crossing mend, first sign-off of the block
     - 0b710c3
     - SIGNOFF FAIL pvf-base: crossings, slack in shift, constrained and sdc, all from the APB reset pin
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-crossings-around-resets
   * - run 27, base revision
     - c318917
     - SIGNOFF PASS pvf-base, recorded
     - +80.4
     - 0
     - +13.7
     - 0
     - 0
     - 10,221.6
     - 65,837
     - 27-crossings-around-resets
   * - run 27, ECO revision
     - c318917
     - SIGNOFF PASS pvf-eco, recorded
     - +78.7
     - 0
     - +13.7
     - 
     - 0
     - 10,221.6
     - 65,837
     - 27-crossings-around-resets
   * - run 27, 900 MHz grade
     - c318917
     - SIGNOFF PASS pvf900, recorded
     - +40.8
     - 0
     - +14.0
     - 0
     - 0
     - 10,298.5
     - 66,538
     - 27-crossings-around-resets
   * - run 27, grade ECO revision
     - c318917, goal of 81e51ea
     - SIGNOFF FAIL pvf900-eco on its goal, then SIGNOFF PASS, recorded
     - +40.8
     - 0
     - +14.0
     - 
     - 0
     - 10,298.5
     - 66,538
     - 27-crossings-around-resets
   * - run 27, two-lane derivative
     - c318917
     - SIGNOFF PASS pvf2lane, recorded
     - +74.8
     - 0
     - +14.5
     - 0
     - 0
     - 6,837.2
     - 43,541
     - 27-crossings-around-resets
   * - run 27, derivative ECO revision
     - c318917
     - SIGNOFF PASS pvf2lane-eco, recorded
     - +73.8
     - 0
     - +14.5
     - 
     - 0
     - 6,837.2
     - 43,541
     - 27-crossings-around-resets
   * - run 27, 32-bit memory derivative
     - c318917 with af6c948's reach
     - SIGNOFF PASS pvf32, recorded
     - +81.2
     - 0
     - +14.3
     - 0
     - 0
     - 10,214.8
     - 65,778
     - 27-crossings-around-resets
