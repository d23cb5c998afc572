First whole sign-off
====================

The first whole ``signoff run signoff/pvf.toml`` ran on the layout of commit 1ddcb06 (the configuration was
committed in e7b17e9). It gave SIGNOFF FAIL with 25 checks passed and four failed: ``ir``, ``sdc``,
``constrained`` and ``record``.

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a
           set_max_delay): apb_rst_n
   FAIL  sdc          22 of 23 items passed
           fail input_delay/shift: apb_rst_n: [0, 0] ns against the mean clock arrival at SS (min at most 0, max at
           least 4)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.6594 % (at most 2), 25.6 mV at g_lane[2].u_lane.u_parent.u_ram (151.816, 16.08)
           fail drop/VSS: 6.8396 % (at most 2), 47.9 mV at g_lane[0].u_lane.u_parent.u_ram (6.34, 16.08)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pvf-base

Reset in shift mode
-------------------

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``apb_rst_n`` reaches ``apb_pready`` through
logic. The shift constraints still treated the resets as asynchronous inputs with a zero input delay, a bound to
the registers and hold cut, which left the port path without its budget or its hold check. In shift the resets are
now ordinary test inputs with the 40% budget of every shift-mode port and their hold checks.

IR drop
-------

Power was 63.2 mW, of which 54.8 mW is in the macros: the register files' Liberty gives 4.4 mW each at the
workload's activity and the 256x64 macros 2.3 mW each, and the command adds the specification's 1.0 and 2.0 mW
on top of those. The drop map showed VSS worst along the whole south third of the die (30 to 37 mV under the
cells), because the bump grid then had its VSS rows at y = 52 and 102 um only, and the parent arrays and
accumulators sit at the south edge. Under one 1.6 um M9 strap of each net every 25 um, the mesh itself was the
other part of the drop.

The fix puts both rails on a checkerboard of bumps 50 um apart with the first VDD row next to the south edge (VDD
rows at y = 10, 60, 110 um, VSS rows 25 um above them, five columns each), widens the die margin from 2.16 to
4.32 um so that three rows of 16 um pads of each rail fit, and gives M8 and M9 four 2 um straps of each net per
bump pitch. The core and the macros did not move.

The other 25 checks passed, among them slack in both modes at SS, TT and FF (setup +68.7 ps, hold +11.2 ps),
clocks, electrical, gatesim, equiv, rtl, crossings, coverage, mutants, DRC and LVS.
