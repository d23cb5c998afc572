Sign-off after the constraint procedure
=======================================

A last read of the flow found that the clock-tree stage read the constraints again with its own copy of the
flow's adjustments, and that copy lacked the hold timing from the reset pins that run 05 had called for, so hold
repair at that stage did not see the path. Commit 309219d puts the adjustments into one procedure that both
places call. The clock-tree stage now pads the reset paths too, so the block has about 300 more hold buffers.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of ce32c17 with an empty build folder:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.6014 % (at most 2), 11.2 mV at g_lane[2].u_lane.u_parent.u_ram (153.976, 18.24)
   SIGNOFF PASS pvf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan-shift: PASS, every chain returned its pattern after its length
   vt_share slvt      PASS  0.00% (0 of 63837 standard cells), limit 28%
   pin_order edges  PASS  236 pins in build/base/views/pvf_top.pins, each on its specified edge
   core_clk slow registers 12660 insertion_min_ps 198.5 insertion_mean_ps 209.8 insertion_max_ps 221.3 skew_ps 22.8

All own checks and their self-tests passed, and the target ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - setup, SS, func
     - +63.8 ps
     - +69.8 ps
   * - hold, worst of both modes and all corners
     - +9.2 ps
     - +10.1 ps
   * - routed cells
     - 63,641
     - 63,837
   * - cell area
     - 10,022.8 um2
     - 10,068.7 um2
