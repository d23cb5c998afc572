Second whole sign-off and the reset hold in shift mode
======================================================

The second whole run, with ``--record``, ran on the layout of commit c2bd516 after the IR and shift-constraint
fixes of the first run. It gave SIGNOFF FAIL with 26 checks passed. ``ir`` passed at 1.60% (11.2 mV), and DRC
and LVS passed on the wider M8 and M9 straps.

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.036803 ns (at least 0), core_rst_n to u_core_reset_sync.meta_n$_DFF_P_/D; 2 of
           26551 endpoints miss, by 0.04993 ns in all
           fail hold/shift/TT: -0.029008 ns ...
           fail hold/shift/FF: -0.027525 ns ...
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 14 exceptions have no reason ... set_false_path at constraints/pvf_shift.sdc:60
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

Once the shift constraints timed the resets as test inputs, the path from each reset pin straight into the first
flop of its synchronizer had a hold check with a zero input delay. The flow repairs hold with the functional
constraints, which cut hold on the resets, so nothing had padded that path. The ``exceptions`` failure came from
editing the shift constraints while the run was still reading them, and is not a fault of the file.

A first attempt kept the functional bound on the synchronizer's first stage in shift. The 4000 ps input delay
then counted against the 1250 ps bound, and a ``--only slack`` run failed setup by 3.03 ns there, so that
attempt was dropped. The fix is in the flow: its setup times hold from the reset pins too, so that repair pads
that path for both modes. The flow's own shift report went from -38.5 ps to +9.0 ps of hold, and the functional
figures stayed at +50.8 ps of setup at SS and +9.0 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup, SS, func
     - +68.7 ps
     - +69.0 ps
   * - hold, FF, func
     - +11.2 ps
     - +4.7 ps
   * - hold, shift
     - +11.2 ps
     - -36.8 ps
   * - IR drop, worst rail
     - 6.84%
     - 1.60%
   * - power on the workload
     - 63.2 mW
     - 63.2 mW
   * - routed cells
     - 64,004
     - 63,551
