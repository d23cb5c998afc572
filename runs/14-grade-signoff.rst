900 MHz grade: sign-off
=======================

The grade was built with ``make grade`` at commit ecafe11: synthesis at 1.111 ns from RVT and LVT, the base
revision's floorplan with its pins copied, the same spares, the block's clock tree and repairs, and the routed
repair stage. The stage found no endpoint under its 10 ps setup margin and swapped no cell:

.. code-block:: text

   before setup_wns_ps 42.9 hold_wns_ps 13.6
   after setup_wns_ps 42.9 hold_wns_ps 13.6
   slvt_cells 0 of 66766 share_pct 0.00 swapped 0 restored 0

The stage counted 66,766 cells there, as it left out tie cells and other cells of the CORE sub-classes. It now
counts as the SLVT share check does (66,936 on this layout).

``signoff run signoff/pvf900.toml --record`` on that build passed every check and wrote the grade's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 389 s
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1242 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=70.771 period_ns=1.111 setup_slack_ns=0.054816 hold_slack_ns=0.01286 ...
   SIGNOFF PASS pvf900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same build (``GRADE_OWN_CHECKS``). The four-state reset check passed on the
RTL and on the routed netlist, the SLVT share is 0% (limit 28%), the pin order file equals the base revision's
line for line and its self-test failed on two swapped pins, the clock report was written, and the floorplan check
passed with 56.9% placed utilization and every spare group in place. The scan shift check first failed on the
routed database ("scan chain 1: 0 next stages after 1810 flops"), because the repair had put a ``CKINVDCx20``
into chain 1 and the chain trace followed only buffers and plain inverters. The trace now follows clock inverters
too (commit 1c5f7de), and all eight chains then returned their patterns.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran in a fresh clone of commit 6788f7d with an empty build folder,
on eight threads. It built the base revision, the ECO revision and the grade, and judged each with the release
bars. Every recorded figure came out equal to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pvf900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin-order-base: PASS, build/pvf900/views/pvf_top.pins equals build/base/views/pvf_top.pins
   pin-order-base-selftest: PASS, the comparison failed on two swapped pins
   make signoff: exit 0
   real	65m34.119s

The mutant draw of that run catches draw 101 on the base revision with ``test=isolated``, the same mutant that
survives on the grade (specification, known gaps).

Before and after
----------------

Run 11 is the release 1.1 base revision at 1.25 ns. Its figures by mode and corner come from
``signoff run signoff/pvf.toml --only slack`` on the same base layout rebuilt at commit b6953aa, whose final DEF
equals run 11's. Worst paths by group are ``make path_groups`` on each layout, with the flow's extraction, against
each layout's own period; the middle column reads run 11's layout against 1.111 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, 1.25 ns
     - Run 11 layout at 1.111 ns
     - Grade, 1.111 ns
   * - setup, func, SS / TT / FF (sign-off)
     - +80.5 / +245.9 / +285.6 ps
     -
     - +54.8 / +206.8 / +244.6 ps
   * - setup, shift, SS / TT / FF (sign-off)
     - +817.5 / +958.9 / +1,035.9 ps
     -
     - +789.4 / +902.7 / +962.4 ps
   * - hold, both modes, SS / TT / FF (sign-off)
     - +38.7 / +22.3 / +14.2 ps
     -
     - +38.8 / +22.8 / +12.9 ps
   * - parent array read data into ``u_unionfind.second_valid``
     - +62.1
     - -76.9
     - +42.9
   * - find loop, read data to read address
     - +209.0
     - +70.0
     - +154.8
   * - accumulate loop
     - +189.2
     - +50.2
     - +211.8
   * - the fit's multiplier stages (``weight`` to the products)
     - +81.1
     - -57.9
     - +60.0
   * - the dividers' remainder step
     - +119.9
     - -19.1
     - +82.5
   * - divisor into the remainder
     - +87.1
     - -51.9
     - +54.3
   * - configuration snapshot into the edge unit
     - +84.8
     - -54.2
     - +55.6
   * - track input port to capture
     - +158.1
     - +107.1
     - +122.2
   * - track capture to the lanes
     - +209.7
     - +70.7
     - +203.8
   * - ``trk_ready`` output
     - +142.2
     - +91.2
     - +136.5
   * - vertex output
     - +253.7
     - +174.7
     - +169.7
   * - APB to core, core to APB (bound one period)
     - +920.1, +810.6
     - +781.1, +671.6
     - +772.6, +860.1
   * - SLVT, LVT share of cells
     - 0%, 8.49%
     -
     - 0%, 15.38%
   * - cells at synthesis, routed cells (taps and fill aside)
     - 57,210, 65,525
     -
     - 58,112, 66,936
   * - cell area
     - 10,181.7 um2
     -
     - 10,316.8 um2
   * - hold buffers, clock buffers
     - 4,053, 682
     -
     - 4,329, 711
   * - ``core_clk`` insertion at SS, min / mean / max, skew
     - 191.0 / 200.6 / 214.5 ps, 23.5 ps
     -
     - 199.8 / 211.0 / 222.7 ps, 22.9 ps
   * - ``core_clk`` insertion at FF, min / mean / max, skew
     - 107.6 / 117.6 / 127.2 ps, 19.6 ps
     -
     - 111.0 / 122.9 / 130.0 ps, 19.0 ps
   * - clock skew, port skew (sign-off)
     - 24.1 ps, 14.1 ps
     -
     - 22.3 ps, 9.6 ps
   * - power on the workload, leakage, macros
     - 63.1 mW, 1.56 mW, 54.8 mW
     -
     - 70.8 mW, 1.57 mW, 61.5 mW
   * - static IR drop, VDD and VSS
     - 1.5956%, 1.5953%
     -
     - 1.7899%, 1.7860%

Run 11's leakage and macro power are from ``signoff run signoff/pvf.toml --only power,ir`` on the rebuilt base
layout, whose total (63.12 mW) and drop (1.5956%) equal run 11's. The power estimate of the plan (70.8 mW, 1.79%)
held.

Each gap closed at synthesis and in the repairs after the clock tree, with no SLVT cell and no change of clock,
placement rules or macro places. Synthesis at 1.111 ns took 1.6% more cells and nearly twice the LVT cells, and the
flow added 276 more hold buffers than in run 11. The worst hold paths are still scan
hops between neighbouring flops (``u_track_in.in_data[26]`` to ``in_data[41]``, +13.6 ps at FF on the flow's
extraction). The block's worst setup path is the same as run 11's,
a parent array's read data into ``u_unionfind.second_valid``, now in lane 1.

The SLVT swap had nothing to do on this layout, so it was run once more on a copy of the routed database with
the setup margin raised to 70 ps and the share limit lowered to 0.1%, to see it act and fail:

.. code-block:: text

   vt_repair: round 1, 109 endpoints under 70 ps, 517 cells swapped
   vt_repair: setup 70.7 ps, hold 13.6 ps, 517 cells in SLVT (0.77%)
   Error: vt_repair.tcl, 143 SLVT share 0.77% is over 0.1%

The 517 swaps took the flow's setup from +42.9 to +70.7 ps with hold unchanged, and the stage failed on the share
as it must. No swap was taken back, as no hold path fell under 12 ps, so the take-back itself has not been seen
to act.
