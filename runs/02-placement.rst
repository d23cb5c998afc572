First placement of the whole design
===================================

Commit 806a1e0, ``make place check`` with four threads. The outline comes from the synthesized cell area
(8,429.7 um2) and the macros (7,022.4 um2) at 52% and 1.6:1, snapped to a 2.16 um grid: a core of 218.16 by
136.08 um in three lane slices of 72.72 um. Timing is at SS in functional mode with ideal clocks, scan flops,
clock gates, 5% OCV, the macros' extra 10% and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS
     - +40.1 ps, 0
   * - find loop (parent read data to read address), worst lane
     - +244.9 ps (925.1 ps arrival, of which 239.8 ps is the macro's derated clock-to-output)
   * - accumulate loop (open-component register to itself), worst lane
     - +187.3 ps
   * - cells, cell area
     - 60,318, 9,666.1 um2
   * - utilization placed (cells, taps, macros)
     - 56.6%
   * - scan chains
     - 7 on ``core_clk`` of 1,808 or 1,809 flops, 1 on ``apb_clk`` of 99

The worst path is the first stage of a fit multiplier::

    40.1 g_lane[2].u_lane.u_fit.weight[8] -> g_lane[2].u_lane.u_fit.t_upper[20]
    41.7 g_lane[2].u_lane.u_fit.weight[8] -> g_lane[2].u_lane.u_fit.t_upper[21]

The find loop has 685 ps of cell and wire delay after the macro, within the plan's 830 ps. The late change's
weight cap belongs ahead of the ``weight`` register, not behind it, since the multiplier stage behind it has the
least slack in the block. All checks of ``check_flow`` and ``check_floorplan`` passed in both modes. The run is
within 5% of the period with margin, so no RTL change was needed for placed timing.
