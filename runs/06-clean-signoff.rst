Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit edd2b7b with an empty build folder. The flow
rebuilt everything from synthesis to GDS and the hand-off views, and the sign-off command then passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.6014 % (at most 2), 11.2 mV at g_lane[2].u_lane.u_parent.u_ram (153.976, 18.24)
           pass drop/VSS: 1.5861 % (at most 2), 11.1 mV at g_lane[1].u_lane.u_parent.u_ram (81.238, 18.24)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pvf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup, SS, func
     - +69.0 ps
     - +63.8 ps
   * - hold, worst of both modes and all corners
     - -36.8 ps
     - +9.2 ps
   * - IR drop, worst rail
     - 1.60%
     - 1.60%
   * - routed cells
     - 63,551
     - 63,641

The project's own checks ran after it in the same target. The four-state checks on the RTL and on the routed
netlist and the scan shift check passed, and each self-test failed its bad case as it should. The target then
handed the routed netlist to those checks under the name that the flow uses for its own synthesized netlist, so
make took it for a changed input and rebuilt the layout from it, and the clock-tree stage stopped with "no register
leaf" on that netlist. ``vt_share``, ``pin_order``, ``clock_report`` and ``targets-selftest`` did not run there. The
target now passes the netlist to the checks under their own variable (commit 93a6636), and the whole target was
run again from a clean checkout of that commit (run 07).
