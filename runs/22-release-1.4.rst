Release run 1.4: five levels from a clean clone
===============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of 001bb8d with an empty build folder (a link to
an empty cache folder), started 17:59 and ended with exit 0 after 116.5 minutes on eight threads. Beside it ran two
CI runs on four threads, two rebuilds and three trials of the ECO stage on four threads, and single checks.

Verdicts, one line per level, as the run printed them:

.. code-block:: text

   SIGNOFF PASS pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf2lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on every level (18 items on the three base levels, 21 on the two ECO levels), so every
figure of ``runs/signoff.csv`` came out equal. Setup at SS: +80.5 ps (base), +80.5 ps (ECO), +54.8 ps (grade),
+80.2 ps (derivative), +80.2 ps (derivative ECO).

Final DEFs by sum, each equal to the one its run record names:

.. code-block:: text

   ae0e909a  base revision (run 11, releases 1.1 to 1.3)
   d9bb3b21  block ECO revision (runs 19 and 21)
   0a9fc2fa  900 MHz grade (run 14, releases 1.2 and 1.3)
   b2982f70  two-lane derivative (run 17, release 1.3)
   60dcb9aa  derivative ECO revision (run 21)

Own checks: every check passed on every level and every self-test failed on its bad input: the reset check on
RTL and netlists (``xprop-selftest: PASS, the check failed on the flop without reset``), scan shift
(``scan-shift-selftest: PASS, the check failed on both faulty netlists``), SLVT share and pin order with their
target self-tests, the clock report, the grade's pin order against the base and its self-test, the floorplan check
of the grade and the derivative, and on both ECO levels the layer comparison (``held_unchanged V7 M8 V8 M9``,
``untouched_nets_rerouted 0``) with its self-test (``untouched_nets_rerouted 1``). The ECO stage in the clean build
proved 20 cut pairs and refuted 3 on the block, 18 and 2 on the derivative, as in run 21. The ECO levels' floorplan
check came after this commit (26ac966) and is not part of this run; run 21 gives its result on the same layouts.

CI: ``.ci/run`` with an empty HOME passed on a clean clone of 001bb8d in 20.2 minutes on four threads, beside this
run, and on a clean clone of b9b8db5, whose branches are balanced, in 13.6 minutes, also beside it.
