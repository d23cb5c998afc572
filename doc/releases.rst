Releases
========

Each release is the commit at which ``make signoff SIGNOFF_FLAGS=--release``, run in a clean clone with an empty
build folder, gave SIGNOFF PASS for every level it names, with every own check passing. Each earlier release stays
buildable from its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it holds
     - Sign-off
   * - 1.0
     - e33844d
     - base revision; ECO revision with 118 added cells (new masks)
     - SIGNOFF PASS pvf-base (29 checks) and pvf-eco (30)
   * - 1.1
     - 1b94001
     - base revision with 618 spares and hold repaired to 12 ps; ECO revision in metal from the spares
     - SIGNOFF PASS pvf-base (29) and pvf-eco (30)
   * - 1.2
     - 6788f7d
     - release 1.1's two revisions as they were; the 900 MHz grade of the base revision (``make grade``)
     - SIGNOFF PASS pvf-base (29), pvf-eco (30) and pvf900 (29)
   * - 1.3
     - f8c7d88
     - release 1.2's three levels as they were; the two-lane derivative (``make derivative``)
     - SIGNOFF PASS pvf-base (29), pvf-eco (30), pvf900 (29) and pvf2lane (29)
   * - 1.4
     - 001bb8d
     - release 1.3's base, grade and derivative as they were; the block's ECO revision made again by the new stage
       (metal only, no setup given away); the derivative's ECO revision (``make derivative-eco``)
     - SIGNOFF PASS pvf-base (29), pvf-eco (30), pvf900 (29), pvf2lane (29) and pvf2lane-eco (30)
   * - 1.5
     - 06d6556
     - release 1.4's five levels as they were; the grade's ECO revision in metal from its spares (``make
       grade-eco``); the ECO stage's bound on spare borrowing
     - SIGNOFF PASS pvf-base (29), pvf-eco (30), pvf900 (29), pvf900-eco (30), pvf2lane (29) and pvf2lane-eco (30)

After release 1.5
-----------------

6a0bb8d names the setup that the ECO stage may give away against its base (``ECO_SETUP_GIVE``, 10 ps) and adds
``make eco-setup-trial``, which shows the stage stop on the grade at an allowance of 0 ps; all six final DEFs rebuilt
from it are release 1.5's (run 25). 4b47a45 gives the ECO stage's two trials one copy function (both rerun and
passed); ``.ci/run`` passed on a clean clone of it in 30.0 minutes. Later commits change records and documents.

The 32-bit memory derivative (level ``pvf32``, ``make memory-derivative``) followed: the block with each 256x64 store
made of two ``fakeram7_256x32`` halves, 21 macros, in the block's outline and pins. Its plan (specification, "32-bit
memory derivative") was reviewed in rows P1 to P16 before the trial placement, which changed the gap between the
halves and the lane spare groups' box. It passed the sign-off command on its routed trial with its figures recorded
(run 26, faec1e0). The macro placement, spare groups and floorplan check take a store in halves, and the six
released levels rebuilt with them are unchanged.

a48b50c runs CI in five branches, one for each layout level's early pass: ``.ci/run`` passed on a clean clone in 15.6
minutes with nothing else running, against 37.2 minutes in two branches at 9af9c65. Release 1.6, a clean ``make
signoff`` of the seven levels, has not run yet.

Every release up to 1.5 has the crossing fault of design review rows X1 and X2: around a reset the configuration
snapshot or the status hold could be taken as a mixture of old and new bits. The mend (a8ca23d, f19153d, c318917)
changed the RTL of every level, and all seven levels were laid out again and passed the sign-off command in run 27,
with ``--record`` rather than as a release. No release has been made with the mend.

Release 1.5
-----------

The clean run of 06d6556 built the six levels in 262 minutes on eight threads, and every recorded figure came
out equal to ``runs/signoff.csv`` (run 25). The base, block ECO, grade, derivative and derivative ECO final DEFs
are byte for byte release 1.4's; the grade's ECO revision gives run 24's stage figures, and its sum
(``6554de76``) is first recorded in run 25. ``.ci/run`` passed on a fresh clone of
06d6556 with an empty HOME in 30.3 minutes on four threads, beside the release run.

- Closed: the grade's ECO revision ``pvf900-eco`` (``make grade-eco``), the late change at 1.111 ns in metal from
  the grade's spares, planned and reviewed before its stage ran (specification, *The grade's change*; design review
  GE1 to GE9) and signed off at +51.4 ps of setup at SS against the grade's +54.8 ps (run 24); which grade revision
  ships, in the integration notes; the bound on spare borrowing (design review M8): the stage stops on a spare
  farther than the spare plan's group spacing, and the ECO levels' floorplan check fails on one, with a self-test;
  ``make eco-plan``, the base layout's timing at a change's taps before its stage runs; make stops with a plain
  message where ``FLOW_HOME`` is unset or holds no ASAP7 platform, and README names what the build needs; the
  release 1.4 ECO method's review rows have a letter of their own (M1 to M15).
- Open: the three ECO revisions share only V7, M8, V8 and M9 with their base (``masks:pvf-eco``,
  ``masks:pvf2lane-eco`` and ``masks:pvf900-eco``), because the rerouted nets reach M6 and M7 in the base and the
  router rebuilds them in whole; nets that only lose pins are rerouted instead of trimmed; the cone script finds
  changed endpoints by random patterns alone; the spare bound is one spacing for the whole layout, not one for each
  group (design review GE3); six mutants of each level's draw survive, argued to change no port output, and on the
  grade's ECO revision run alone on the mutated netlist without being caught (run 24); the bench's random runs play
  other events at each period; the routed repair's take-back has not been seen followed by a pass.

After release 1.4
-----------------

Commits after 001bb8d change CI's branches (b9b8db5: the block's function and mutant run moves to the derivative's
branch; ``.ci/run`` on a clean clone of b9b8db5 took 13.6 minutes on four threads), the order of two comments in
the cone script (86cf023; both ECO DEFs rebuilt equal), the floorplan and spare check, which now also runs on the
ECO revisions' routed databases with a self-test (26ac966, run 21), and records and documents.

Release 1.4
-----------

The clean run of 001bb8d built the five levels in 116.5 minutes on eight threads, and every recorded figure came out
equal to ``runs/signoff.csv`` (run 22). The base, grade and derivative final DEFs are byte for byte release 1.3's,
the block's ECO revision is the one of run 19 (``d9bb3b21``) and the derivative's the one of run 21 (``60dcb9aa``).
``.ci/run`` passed on a fresh clone of 001bb8d with an empty HOME in 20.2 minutes on four threads, beside the
release run; after b9b8db5 balanced its two branches, 13.6 minutes.

- Closed: the derivative's ECO revision ``pvf2lane-eco`` (``make derivative-eco``), signed off in metal from its
  spares with the block's patch at two lanes (run 21); the ECO stage's tap rule, isolation and drive buffers and
  held route, with their plan and review (specification, *Fewer masks and the derivative's change*; design review
  M1 to M15); the cut from the base layout's own netlist with each tap proved by the equivalence tool, which found
  and mended run 19's inverted tap; the hold rule with its trial (``make eco-hold-trial``); both ECO revisions
  give away no setup at SS against their base and reroute no net whose pins did not change; the derivative's six
  survivors run alone on the mutated netlist and the track input's slack traced (run 20); the floorplan check
  reads the site width and wide-metal spacing from the database; the take-back names each restored cell; CI's
  branches no longer warn.
- Open: masks above M5 are not shared on either ECO revision (V7, M8, V8 and M9 only), because the rerouted
  read-data nets use M6 and M7 and the router rebuilds a net that gains a pin in whole (three attempts, run 21);
  spare borrowing across groups is not bounded; nets that only lose pins are rerouted instead of trimmed; the
  cone script finds changed endpoints by random patterns alone; the grade has no ECO revision.

Release 1.3
-----------

The clean run of f8c7d88 built the four levels in 95.2 minutes on eight threads, and every recorded figure came
out equal to ``runs/signoff.csv`` (run 17). The base, ECO and grade final DEFs are byte for byte release 1.2's.
``.ci/run`` passed on a fresh clone of f8c7d88 with an empty HOME in 20.9 minutes on four threads, beside the
release run on the same machine. The same release run passed on 2446353, with CI in 17.8 minutes, before
7dfc3b7 and f8c7d88 gave the levels' design files one generator, made a content stamp stop on a missing input and
passed the design file's defines to the equivalence reference; neither changed a stamp or a layout.

- Closed: the two-lane derivative at 1.25 ns in its own outline (187.92 x 120.96 um), built from the base
  revision's RTL with the lane count set by a define in its design file, its plan and review (specification,
  *Two-lane derivative*; design review D1 to D10) and its sign-off; one bench, scoreboard and reference model
  for either lane count; the grade's mutant 101 caught at every period by a fixed case (run 18); one rule for
  counting cells by Vt; the routed repair's take-back seen to act on a copy (run 15); the release history moved
  out of the README.
- Open: the take-back has not been seen followed by a pass, and the stage does not name what it restores (run
  15); the derivative's six mutant survivors were argued from the RTL and not repeated on the mutated netlist;
  the bench's random runs play other events at each period; the grade and the derivative have no ECO revision;
  release 1.1's open points on the ECO revision.

Release 1.2
-----------

The clean run of 6788f7d built the base revision (its final DEF equal to release 1.1's), the ECO revision and the
grade, in 65.6 minutes on eight threads, and every recorded figure came out equal to ``runs/signoff.csv`` (run
14). ``.ci/run`` passed on a fresh clone of 731624f, whose code and scripts are those of 6788f7d, with an empty
HOME in 15.6 minutes on four threads. Later commits changed documents and ``tools/README.rst``, except a0cba7c,
which changed a comment in both SDC files and simplified two conditions; the base revision and the grade rebuilt
from it gave the same final DEFs.

- Closed: the grade at 1.111 ns in the base outline with the base revision's pins, macros and spares, its plan
  and review (specification, *900 MHz speed grade*; design review G1 to G11) before its sign-off; one set of
  constraints for every level, with the period and budgets from each level's settings; one recipe for each make
  target.
- Open: the grade's mutant 101 (lane 0's ``label_less[2][3]`` in ``pvf_edges`` stuck at 1), which survived the
  bench at 1.111 ns while ``test=isolated`` caught it at 1.25 ns; the routed repair's take-back of an SLVT swap
  at the hold margin, never seen to act; IR drop of the grade at 1.79% of the 2% limit; no ECO revision of the
  grade.

Release 1.1
-----------

The clean run of 1b94001 built both revisions and ran the release bars on each, with nothing open: SIGNOFF PASS
pvf-base and pvf-eco (frozen with V7, M8, V8 and M9 held, and the record within 2% of runs 11 and 12), every own
check passing. ``.ci/run`` passed on a fresh clone of 1b94001 with an empty HOME in 11.9 minutes on four threads.
Later, 81e5ac7 changed the ECO stage, ``scripts/eco_cones.py`` and ``scripts/layer_changes.py`` without changing
their results (the ECO DEF rebuilt from it was byte-identical).

- Closed: spare cells in the base revision by the specification's plan, reviewed before its scripts (design
  review S1 to S10); the ECO revision as a metal-only change with no cell added, moved, resized or removed; hold
  back above 10 ps at its cause (+14.2 ps, from +3.8 ps); both rails' IR drop given; the long status runs on the
  final base RTL and on the patched RTL; a cut list written by hand from the specification's cycle rule and
  compared bit for bit in the vector run.
- Open: the router moved three nets beside the ECO whose pins did not change, one of them a ``core_clk`` leaf
  net; M1 to M7 and V1 to V6 all change in the ECO revision, so only V7, M8, V8 and M9 (with the base layers) are
  shared masks; the ECO's cut taps a base net on a critical path, which costs 28.6 ps of setup (+51.9 ps remain);
  the ECO stage fails on a hold miss of the change but does not put in a spare hold buffer by itself (this change
  needed none).

Release 1.0
-----------

The base revision and an ECO revision of the weight-saturation change with 118 added cells, so new masks for the
changed layers. Both passed ``make signoff SIGNOFF_FLAGS=--release`` at e33844d.
