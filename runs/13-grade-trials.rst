900 MHz grade: trials
=====================

The grade's plan (specification, 900 MHz speed grade section) starts from run 11's routed base revision read at
1.111 ns with ``make path_groups``: the worst path, lane 0's parent array read data into
``u_unionfind.second_valid``, misses by 76.9 ps, and four more groups miss by 19 to 58 ps. The trials below ran from
the working copy before the grade's commits (b6953aa and 5be1e1c), each in a build folder of its own. All timing is
the flow's, at SS in the functional mode with the flow's extraction, but trial D, which is the sign-off command's.

Synthesis
---------

Synthesis at the grade's period was tried with and without SLVT cells on offer.

.. code-block:: text

   RVT LVT         cells 58124  cell_area_um2 8517.3  SLVT 0      placed setup_wns_ps  +23.4
   RVT LVT SLVT    cells 57229  cell_area_um2 8420.0  SLVT 2860   placed setup_wns_ps  -57.7

With SLVT offered (trial B), synthesis met its own estimate with 2,860 SLVT cells and slower RVT paths elsewhere. Its
placed worst path ran from lane 1's ``u_zsort.track_count[4]`` into the sorted store's ``addr_in[1]`` through
x1 RVT gates of 50 to 166 ps each. The same happened with ``*_ASAP7_75t_SL`` marked don't-use, which synthesis
did not follow. The grade synthesizes from RVT and LVT alone (``SYNTH_VT_FLAVOURS``), at 1.1% more cell area
than the block's 8,422.6 um2.

SLVT in the layout
------------------

Trial C read the SLVT Liberty in every layout stage with ``*_ASAP7_75t_SL`` marked don't-use. The layout tool's
port buffering put SLVT cells in all the same:

.. code-block:: text

   [INFO RSZ-0027] Inserted 107 BUFx3_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 109 BUFx3_ASAP7_75t_SL output buffers.

Placement held 3,440 SLVT cells and the clock-tree stage 4,284 (6.4% of the cells), and filling the gaps beside
them took 19,007 SLVT fill cells. The routed trial met setup at +41.1 ps and hold at +13.9 ps. SLVT stays allowed
by the specification's share, but the plan keeps it for the routed repair stage, so ``flow/setup.tcl`` now reads
SLVT Liberty only where SLVT cells stand or for that stage.

Layout
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins
     - Placed WNS
     - Global route, after repair
     - Routed setup, hold
     - SLVT cells
     - Cells
   * - A: RVT and LVT synthesis, flow without SLVT
     - placed anew
     - +23.4
     - +27.0, hold +12.0, overflow 0
     - +31.9, +14.1
     - 0
     - 67,043
   * - C: SLVT Liberty in the layout
     - placed anew
     - -53.0
     - +33.2, hold +12.1, overflow 0
     - +41.1, +13.9
     - 4,284
     - 66,860
   * - D: trial A, sign-off command
     - placed anew
     -
     -
     - +39.8, +13.9 (FF)
     - 0
     - 67,043
   * - E: base revision's pins
     - copied
     - -44.8
     - +30.0, hold +12.0, overflow 0
     - +42.9, +13.6
     - 0
     - 66,936

Trial D was a whole ``signoff run signoff/pvf900.toml`` on the build of trial A. Every check passed but
``record``, which had no row for the grade yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 352 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1095 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=70.794 period_ns=1.111 setup_slack_ns=0.039821 hold_slack_ns=0.013949 ...
   SIGNOFF FAIL pvf900 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its power on the workload was 70.79 mW (estimate 70.8 mW) with 1.57 mW of leakage, and static IR drop 1.789%
(estimate 1.79%). The layout was still not the grade: its pins were placed anew for the grade's netlist, and
its pin order file differed from the base revision's in 190 of 236 lines. Since then the grade copies each pin
from the base revision's floorplan (``flow/pins_copy.tcl``, ``PIN_SOURCE_DEF``), and ``make pin-order-base``
compares the two pin order files line for line.

With the base revision's pins (trial E), placement read -44.8 ps, within the plan's 5% gate. The worst placed
path ran from ``u_cfg_sync.zwin[0]`` to lane 2's ``u_edges.union_linked[3]``, through a chain of 16 ``MAJx2``
carry cells of the window compare, 44 ps each. The repairs after the clock tree closed it, and at global route
the worst slack was +30.0 ps. The routed repair stage found no endpoint under its 10 ps margin and swapped
nothing in any trial.
