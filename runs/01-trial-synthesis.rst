Trial synthesis and the number of lanes
=======================================

We synthesized the whole RTL at commit 806a1e0 with the slow-corner LVT and RVT libraries, registers kept under
their names, once for each allowed value of ``NUM_LANES``. The two-lane netlist was made with the same script and
the parameter set on the read, in a scratch folder.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells
     - Flops
     - Cell area (um2)
     - Macros
     - Distance from 50,000 cells
   * - 2
     - 38,353
     - 8,684
     - 5,686.4
     - 8
     - 11,647
   * - 3
     - 57,221
     - 12,761
     - 8,429.7
     - 12
     - 7,221

Three lanes come nearest to the planned 50,000 cells, so ``NUM_LANES`` stays 3 and the block keeps its rated
throughput of one event every 480 cycles. The macros' input pins still need hold buffers, about 5,500 cells by
the plan's estimate, which the outline's 52% starting utilization leaves room for.

The first synthesis of the session, before the lane's last edits, gave 57,461 and then 57,749 cells. About 1,728
of the flops are the output unit's three result buffers and 768 are the lanes' root flags.
