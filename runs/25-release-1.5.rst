Release run 1.5: six levels from a clean clone
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of 06d6556 with an empty build folder (a link
to an empty cache folder), started 00:41 and ended with exit 0 after 262 minutes on eight threads. Beside it ran CI on four threads, a rebuild of all six levels on four
threads in the working checkout, and the two setup stop trials below.

Verdicts, one line per level, as the run printed them:

.. code-block:: text

   SIGNOFF PASS pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf900-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf2lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on every level (18 items on the three base levels, 21 on the three ECO levels), so every figure of ``runs/signoff.csv`` came out equal. Setup
at SS: +80.5 ps (base), +80.5 ps (block ECO), +54.8 ps (grade), +51.4 ps (grade ECO), +80.2 ps (derivative),
+80.2 ps (derivative ECO).

The new level's run, from the release log (check lines abridged to those that judge the layout and the change):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 600 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  lvs          7 of 7 items passed, 908 s
   PASS  rtl          7 of 7 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  mutants      2 of 2 items passed, 2487 s
   PASS  gatesim      24 of 24 items passed, 2540 s
   PASS  ir           2 of 2 items passed, 2660 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pvf900-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Final DEFs by sum (sha256, first eight digits), each equal to the one its run record names, apart from the grade's
ECO revision, whose sum is first recorded here:

.. code-block:: text

   ae0e909a  base revision (run 11, releases 1.1 to 1.4)
   d9bb3b21  block ECO revision (runs 19 and 21, release 1.4)
   0a9fc2fa  900 MHz grade (run 14, releases 1.2 to 1.4)
   6554de76  grade ECO revision (run 24's stage figures; its sum was not taken in run 24)
   b2982f70  two-lane derivative (run 17, releases 1.3 and 1.4)
   60dcb9aa  derivative ECO revision (run 21, release 1.4)

Own checks
----------

Every own check passed on every level, and every self-test failed on its bad input: the reset check on RTL and
netlists (``xprop-selftest: PASS, the check failed on the flop without reset``), scan shift
(``scan-shift-selftest: PASS, the check failed on both faulty netlists``), SLVT share (0.00% on every level) and
pin order with their target self-tests, the clock report, the grade's pin order against the base
(``pin-order-base-selftest: PASS, the comparison failed on two swapped pins``), and the grade ECO revision's
against the grade (``pin-order-base: PASS``). On the three ECO levels the layer comparison gave
``held_unchanged V7 M8 V8 M9`` and ``untouched_nets_rerouted 0``, its self-test ``untouched_nets_rerouted 1``,
and the floorplan and spare check passed with its self-test failing:

.. code-block:: text

   floorplan spare_reach        PASS  107 spares taken, farthest 42.4 um from the pins it connects, group spacing 68.4 um
   floorplan spare_reach        PASS  105 spares taken, farthest 37.6 um from the pins it connects, group spacing 74.2 um
   floorplan spare_reach        PASS  71 spares taken, farthest 40.1 um from the pins it connects, group spacing 63.2 um

The ECO stage in the clean build proved 20 cut pairs and refuted 3 on the block, 20 and 4 on the grade, and 18
and 2 on the derivative, as in runs 21 and 24.

Setup stop of the ECO stage
---------------------------

After the release commit, 6a0bb8d names the setup that the ECO stage may give away against its base
(``ECO_SETUP_GIVE``, 10 ps, now part of the stage's content stamp) and adds ``make eco-setup-trial``, which runs the
stage again on a copy with the allowance set to ``ECO_SETUP_TRIAL_GIVE`` (0 ps). The stop had never been seen to
act. On the grade's ECO revision, in the working checkout on four threads:

.. code-block:: text

   Error: eco_finish.tcl, 106 the change gives away 3.2 ps of setup at SS, more than 0
   base slow setup_wns_ps 42.9 setup_tns_ps 0.0 hold_wns_ps 39.1
   eco slow setup_wns_ps 39.7 setup_tns_ps 0.0 hold_wns_ps 39.1
   eco-setup-trial: PASS, the stage stopped with 0 ps of setup to give away

With ``ECO_SETUP_TRIAL_GIVE=10`` the stage passes and the trial fails, as it must
(``eco-setup-trial: FAIL, the stage passed with 10 ps of setup to give away``). Each trial took 3.4 minutes. The
six levels rebuilt at 6a0bb8d in the working checkout, with the new stamp, gave the same final DEFs as above:
``ae0e909a``, ``d9bb3b21``, ``0a9fc2fa``, ``6554de76``, ``b2982f70`` and ``60dcb9aa``. 4b47a45 gives both trials one
function for their copy; at 4b47a45 the setup trial stopped the stage as above, and ``make VARIANT=pvf900_eco
eco-hold-trial`` again put three spare ``HB1xp67`` in front of lane 2's weight registers at 60 ps and passed.

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of 06d6556 in 30.3 minutes on four threads (exit 0), beside
this run and the rebuilds, with no earlier build in the cache folder. After the release, it passed on clean clones of 6a0bb8d in
29.6 minutes and of 4b47a45 in 30.0 minutes, side by side on four threads each (exit 0 both).
