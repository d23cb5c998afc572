make signoff from a clean checkout, own checks included
=======================================================

``make signoff`` ran in a fresh clone of commit 93a6636 with an empty build folder, without ``--record``, so the
``record`` check compared the figures with those of run 06. The layout came out the same as in run 06, figure for
figure, and the whole target passed:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   xprop: PASS, control outputs known on every edge for 1938 core cycles after reset     (RTL and routed netlist)
   xprop-selftest: PASS, the check failed on the flop without reset
   scan-shift: PASS, every chain returned its pattern after its length
   scan-shift-selftest: PASS, the check failed on both faulty netlists
   vt_share slvt      PASS  0.00% (0 of 63641 standard cells), limit 28%
   vt_share lvt             9.79% (6232 cells)
   pin_order edges  PASS  236 pins in build/base/views/pvf_top.pins, each on its specified edge
   core_clk slow registers 12660 insertion_min_ps 198.6 insertion_mean_ps 209.8 insertion_max_ps 221.6 skew_ps 23.0
   core_clk fast registers 12660 insertion_min_ps 116.3 insertion_mean_ps 125.3 insertion_max_ps 136.5 skew_ps 20.2
   apb_clk slow registers 101 insertion_min_ps 58.3 insertion_mean_ps 58.8 insertion_max_ps 59.5 skew_ps 1.2

The self-tests of ``vt_share`` and ``pin_order`` failed their bad cases as they should (33.28% SLVT, and
``trk_ready`` on the south edge).

In parallel, ``.ci/run`` ran in another fresh clone of the same commit with an empty ``HOME`` and four threads. It
passed in 10.5 minutes: lock, design, bench, coverage and mutants, the flow through placement with
``check_flow``, ``check_floorplan`` and their bad cases, equivalence of the placed netlist and its self-test, the
four-state reset check and its self-test, and ``signoff run --early`` on the placed DEF.
