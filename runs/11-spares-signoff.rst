Base revision 1.1: spare cells and hold margin
==============================================

Release 1.0 signed off with 3.8 ps of hold at FF at the raw stores' write data from the track bus. The flow
repaired hold to 5 ps on its own extraction, which read up to 1.4 ps better than the sign-off's, and the macros'
50 ps hold requirement comes from their typical view, read unchanged at FF. Commit 4a4cfd2 repairs hold to 12 ps
(``HOLD_MARGIN``) and gives the macros' clock pins 13 ps of hold uncertainty in the flow (``MACRO_HOLD_UNCERTAINTY``,
5 ps above the clock's), so paths into a macro end with at least 15 ps on the flow's figures. A layout with only
that change (the ``hold`` trial below, no spares) ended at +14.4 ps of hold and +81.6 ps of setup in the sign-off
command's timing, for 1,480 more cells, nearly all hold buffers.

The spares of the specification's plan then went in after the first global placement (commit da5a09b): 618 cells
in 22 groups, three lane groups of 115, the APB group of 61, the synchronizer's 31, two vertex output groups of 38
and 15 spread points of 7. The placement check counts them by group and type and passed:

.. code-block:: text

   floorplan scan_chains        PASS  8 chains of 1810, 1810, 1810, 1810, 1810, 1810, 1810, 101 flops, domains apart
   floorplan spare_cells        PASS  22 groups, 15 spread points, nearest to a macro 8.4 um

It failed, as it must, on ``tests/cases/floorplan_spare_near_macro.tcl`` ("spare_lane1_AND2x2_0 2.7 um from a
macro"). The flow's repair left every spare in place and unused, and the fourteen spare flops hang on ungated
leaves and sit inside the chains.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 2bc5703 with an empty build folder. The base
revision's lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 455 s
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pvf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on it: the four-state reset check on the RTL and the routed netlist, scan shift through
all eight chains, SLVT share 0%, pin order and the clock report, and the self-tests of the reset and scan checks.
The self-test of the SLVT share did not reach its figure: its bad case (``tests/cases/vt_share_slvt_swap.tcl``)
swaps every third cell to SLVT and stopped on a spare ("ODB-0368 Attempt to change master of dont_touch instance
spare_lane0_SDFHx1_1"). The case now releases don't-touch before each swap, and on the same layout the self-test
then failed both bad cases as it must (SLVT 33.25%, and ``trk_ready`` on the south edge).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 09)
     - Hold margins, no spares
     - Release 1.1 base, with spares
   * - routed cells (taps and fill aside)
     - 63,348
     - 64,828
     - 65,525, 618 of them spares
   * - cell area, utilization
     - 10,020.5 um2, 57.8%
     - 10,131.2 um2
     - 10,181.7 um2, 58.3%
   * - hold buffers
     - 2,398
     - 3,914
     - 4,053
   * - setup, SS, func (sign-off)
     - +67.3 ps
     - +81.6 ps
     - +80.5 ps
   * - hold, worst of both modes and all corners (sign-off)
     - +3.8 ps (FF)
     - +14.4 ps (FF)
     - +14.2 ps (FF)
   * - global route overflow
     - 0
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 1.60%, 1.60%
     - 1.5964%, 1.5969%
     - 1.5956%, 1.5953%
   * - power on the workload
     - 63.2 mW
     - 63.3 mW
     - 63.1 mW
   * - worst hold path
     - ``u_track_in.in_data[39]`` to lane 2's raw store ``wd_in[39]``
     - lane 2 ``u_fit.match[4]`` to ``previous_slot[4]`` (scan input)
     - lane 1 ``u_fit.match[3]`` to ``previous_slot[0]`` (scan input)

The hold trial's figures are from ``signoff run --only slack,electrical`` and ``--only power,ir`` on its own
build (``-D variant=hold``); its cell figures are the flow's. The worst hold path has left the macros: no macro input has less than 25 ps of hold at FF on the flow's
extraction with the sign-off's constraints, and the thinnest paths are scan hops between neighbouring flops of
the fit unit (``make path_groups``). Setup stays set by the find loop's read data into
``u_unionfind.second_valid`` (+80.5 ps). The spares cost 697 cells against the hold trial, 618 of them the spares
and the rest hold buffers, and 50.5 um2 of cell area.

``make bench-long`` ran the two long status runs on the base RTL and on the patched RTL before the layouts
(commit 567b7dc). All four passed. ``status_truncated`` took 65,546 lists, all truncated, and read ``EVENTS`` as
``ffff000a`` after 43,392,491 core edges (514 and 517 s); ``status_dropped`` read ``DROPPED`` as ``00ffffff`` after
18,873 lists and 23,723,803 core edges (242 and 243 s).

The figures in ``runs/signoff.csv`` were written by this run. Synthesis gives 57,210 cells as before; the RTL has
not changed since 36a27f5.
