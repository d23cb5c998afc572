ECO revision: weight saturation on the routed base
==================================================

The ECO stage (``flow/eco.tcl``, with its edits written by ``scripts/eco_cones.py``) started from the routed,
filled database of run 09 and the synthesized netlist of the patched RTL. It compared the two netlists endpoint
by endpoint on 65,536 random patterns at shared leaves. Of 14,051 endpoints, the 36 ``weight`` register inputs
and ``apb_prdata[0]`` differed, and the five registers of the change were new, as the specification expects. Their
cones, 112 gates and the five flops, went into the database beside the sorted stores and the APB registers.
The four gates of the old ``CTRL`` read path then drove nothing and were removed. The repair step, limited to the
new cells and nets, added one buffer on the enable's net to the lanes. Every other cell stayed locked.

Each new flop hangs on an ungated leaf of its own clock and joins the scan chain of a neighbour: lane ``saturate``
flops before a ``weight`` register of their lane (leaves 42, 179 and 183), ``u_cfg_sync.saturate_enable`` before
``u_cfg_sync.zwin[3]`` and ``u_apb_regs.saturate_enable`` before ``u_apb_regs.twin[12]`` on the APB chain.

The same ``make signoff SIGNOFF_FLAGS=--record`` as run 09 (fresh clone of f982d70) built the ECO revision after
the base and ran the sign-off command on ``signoff/pvf_eco.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 190 s
   PASS  frozen       6 of 6 items passed, 192 s
           notes: clock_tree: frozen.except allows 5 changes; placement: frozen.except allows 4 changes
   PASS  crossings    7 of 7 items passed, 240 s
           pass qualified/u_apb_regs.saturate_enable: 1 crossings
   PASS  goals        7 of 7 items passed, 0 s
           pass eco_cells_changed: 118 (at most 400)
           pass die_area_um2/max: 32822 (at most 33200)
   SIGNOFF PASS pvf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

equiv proved all 12,766 registers, 101 outputs and 1,107 macro inputs equal to the resynthesized patched RTL, and
rtl passed against the patched RTL. The own checks passed on the ECO build: the four-state reset check on its RTL
and routed netlist, scan shift through all eight chains at their new lengths (chain 1 two flops longer, chains 3,
6 and 7 one longer), SLVT share 0%, pin order, and the clock report (core clock skew 20.5 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 09)
     - ECO
   * - cells added, moved, resized, removed
     - 
     - 118, 0, 0, 4 (nets rerouted 216)
   * - setup, SS, func (sign-off)
     - +67.3 ps
     - +67.0 ps
   * - hold, worst of both modes and all corners (sign-off)
     - +3.8 ps
     - +3.8 ps
   * - SS setup, sorted store to ``weight`` (flow extraction)
     - +908.6 ps
     - +547.1 ps
   * - FF hold, sorted store to ``weight`` (flow extraction)
     - +176.1 ps
     - +192.9 ps
   * - routed cells
     - 63,348
     - 63,462
   * - cell area
     - 10,020.5 um2
     - 10,031.7 um2
   * - static IR drop, VDD
     - 1.60%
     - 1.60%
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The patched bench replaces the vector run with ``test=saturation``, which replays the vectors with the enable at
its reset value, then with it cleared (equal to the base revision's expected results), and checks weights of 399
to 4095, enable changes between events and during fits, and the enable across each reset. The workload still
gives an interval of 480 cycles, latency 1,536 and no truncated event.

Not run: the long status runs on the patched RTL with this base (they passed on the patched frozen RTL), and a
simulation of the routed ECO netlist beyond the sign-off command's gate-level runs of the bench.
