900 MHz grade: the routed repair's take-back at the hold margin
================================================================

The routed repair stage of the grade (``flow/vt_repair.tcl``) takes a swapped cell back to its own flavour when,
after the SLVT swaps, it lies on the worst hold path of an endpoint under ``HOLD_MARGIN``. In run 14 the stage
swapped nothing, and its demonstration at a 70 ps setup margin swapped 517 cells and took none back, so the
take-back had never been seen to act. This run shows it act once, as the stage's failing case, on a copy of the
grade's routed and filled database in a folder of its own. The scripts are those of commit 7a12134, in which the repair stage and the SLVT share check read one counting rule
(``scripts/vt_class.tcl``); the same run with the scripts of 2cb1705 itself wrote a byte-identical ``repair.odb``
and the same summary.

The copy holds what the stage reads from ``$BUILD``: ``fill.odb``, ``slow.spef`` and ``fast.spef`` from
``build/pvf900``, the files whose sums ``build/pvf900/hash/repair.sum`` holds. The stage ran there with the grade's
settings (five rounds, ``SLVT_SHARE_MAX`` 0.28, SLVT fill) and raised margins, through a make file of one rule
(``adhoc:`` with the recipe ``$(call pnr,$(SCRIPT),$(LOG))``), so that ``BUILD`` sent its database and summary
to the copy and nothing was written into ``build/pvf900``:

.. code-block:: text

   D=/var/cache/pvf-build/vtdemo15
   cp build/pvf900/fill.odb build/pvf900/slow.spef build/pvf900/fast.spef $D/
   make -f Makefile -f /tmp/pvf-vt/extra.mk adhoc VARIANT=pvf900 BUILD=$D SCRIPT=flow/vt_repair.tcl \
     LOG=$D/logs/5_vt_repair_hold25.log SETUP_MARGIN=70 HOLD_MARGIN=25 THREADS=4

Choice of margins
-----------------

The stage judges on the flow's view: the functional constraints with ``scan_en`` and ``test_mode`` left free and
the flow's extraction, where the grade starts at +42.9 ps setup and +13.6 ps hold (sign-off: +54.8 and +12.9 ps).
A setup margin of 70 ps, as in run 14, swaps 517 cells on the worst paths of 109 endpoints. The take-back then
reads the worst hold path of each endpoint under the hold margin, whether or not it was under the margin before
the swap, and restores every swapped cell on it; at the end the stage fails if the block's worst hold is under the
margin. The worst hold endpoints are scan hops that hold no swapped cell, so at any margin over 13.6 ps the stage
fails on hold whatever the take-back does, which makes this the stage's failing case.

A diagnostic pass on the copy (the stage's swap rounds, with each endpoint's worst hold path timed before and
after) found one endpoint whose worst hold path runs through a swapped cell under 30 ps after the swap: lane 0's
parent array write enable, ``g_lane[0].u_lane.u_parent.u_ram/wen_in``. The swap took it from +29.2 to +21.8 ps, as
its worst path moved from ``u_unionfind.link_pending`` to ``u_unionfind.walking`` through ``_097994_`` (``OR4x1``)
and ``_097995_`` (``NAND2x1``), both swapped. The next such endpoint is ``raddr_in[2]`` of the same array, +35.6 ps
before and +31.5 ps after. A hold margin between 21.8 and 29.2 ps is therefore one that the swap itself breaks on a
path that met it, so the take-back must act there; 25 ps was taken. At 20 ps it cannot act, and at 30 ps it acts on
the same endpoint, which was already under 30 ps before the swap.

Result
------

.. code-block:: text

   vt_repair: round 1, 109 endpoints under 70 ps, 517 cells swapped
   vt_repair: setup 70.7 ps, hold 13.6 ps, 515 cells in SLVT (0.77%)
   Error: vt_repair.tcl, 142 hold ends at 13.6 ps, under the 25 ps target

   before setup_wns_ps 42.9 hold_wns_ps 13.6
   round 1 endpoints 109 swapped 517 setup_wns_ps 70.7
   after setup_wns_ps 70.7 hold_wns_ps 13.6
   slvt_cells 515 of 66936 share_pct 0.77 swapped 515 restored 2

The two cells taken back are ``_097994_`` and ``_097995_``: they are the two of the 517 swaps missing from the
summary's list, and on the written ``repair.odb`` they are RVT again and ``wen_in`` holds at +29.2 ps, from
``link_pending`` as before the swap. Worst setup stayed +70.7 ps, as the two cells are not on the worst setup path.

.. list-table:: Flow's timing at SS (setup) and FF (hold), margins 70 and 25 ps
   :header-rows: 1

   * - Figure
     - Before the swap
     - After the swap
     - After the take-back
   * - worst setup
     - +42.9 ps
     - +70.7 ps
     - +70.7 ps
   * - worst hold (scan hops, no swapped cell)
     - +13.6 ps
     - +13.6 ps
     - +13.6 ps
   * - hold at ``u_parent.u_ram/wen_in``, lane 0
     - +29.2 ps
     - +21.8 ps
     - +29.2 ps
   * - hold at ``u_parent.u_ram/raddr_in[2]``, lane 0
     - +35.6 ps
     - +31.5 ps
     - +31.5 ps
   * - SLVT cells, share of 66,936
     - 0, 0%
     - 517, 0.77%
     - 515, 0.77%

The same run at the other two margins:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Taken back
     - SLVT cells
     - Stage
   * - 20 ps
     - 0
     - 517
     - fails: hold ends at 13.6 ps, under the 20 ps target
   * - 25 ps
     - 2 (``wen_in``)
     - 515
     - fails: hold ends at 13.6 ps, under the 25 ps target
   * - 30 ps
     - 2 (``wen_in``), the same ``repair.odb`` as at 25 ps
     - 515
     - fails: hold ends at 13.6 ps, under the 30 ps target

What this leaves
----------------

The take-back acted as it is written, and no fault was found in it. These weaknesses were seen on the way:

- A take-back followed by a pass cannot be shown on this layout by margins alone: the take-back needs a margin
  over 21.8 ps, and the stage passes only under 13.6 ps. The take-back at the grade's own 12 ps margin has not
  been seen.
- The take-back reads at most 2,000 paths a path group, one an endpoint. At 25 ps it read 2,052 paths (2,000 of
  ``core_clk``'s 3,045 endpoints under the margin before the swap, all 52 of ``apb_clk``'s), at 30 ps 2,090 of
  8,919; ``wen_in`` was 935th. It looks once, at each endpoint's worst path, and does not time again after a
  restore. A swapped cell that it misses so stays in SLVT, and the stage then fails on its end check, so these
  limits can cost a failure but cannot pass a hold miss.
- It does not ask whether the swap made the miss: at 30 ps it restored cells at an endpoint already under the
  margin before the swap (where the stage fails in any case).
- The stage names neither the cells it takes back nor their endpoints: the summary gives ``restored 2`` and lists
  only the cells left in SLVT. The two were found from the diagnostic pass's swap list and the written database.

Unchecked: the grade's own repair stage in ``build/pvf900`` was not run again (its stamp now differs, as the stage
reads ``scripts/vt_class.tcl``, so the next ``make grade`` runs it and the finish), and no sign-off ran on the
copy. ``make vt_share``, ``make VARIANT=pvf900 vt_share`` and ``make targets-selftest`` printed the same shares
before and after the rule's move (base 0.00% SLVT, 8.49% LVT, 91.51% RVT of 65,525 cells; grade 0.00%, 15.38% and
84.62% of 66,936; the bad case 33.25% of 65,525, FAIL), run with ``-o`` on each final DEF, since the grade's
synthesis, floorplan and placement stamps no longer match the checkout (commits 0911971 and 2cb1705) and a plain
make would have rebuilt it. The rule gave the same class as both old copies for all 459,529 instances of the base
revision's final database and all 455,535 of the copy's ``repair.odb``.
