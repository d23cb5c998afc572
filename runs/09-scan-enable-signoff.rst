Sign-off after the clock gates moved to scan_en
===============================================

The ``test_mode`` run, new in the bench, failed on the frozen RTL: with ``test_mode`` high and ``scan_en`` low every
list left with each word equal to its last one. The output buffer's words load under their clock gate alone, and
``test_mode`` held every gate open. Commit 36a27f5 drives the gates' test enable from ``scan_en``, so they open only
in scan shift. The outline, the floorplan and the flow's settings did not change, and the whole block was laid
out again from synthesis.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of f982d70 with an empty build folder, after a
first attempt with ``--release --record``, which the command refuses (a release compares with the record and may
not write it). The lines below are from that run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 295 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  drc          3 of 3 items passed, 862 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pvf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline's ``die_area_um2`` at 32,822.5 um2 (32,400 to 33,200). Synthesis gives 57,210 cells,
104 more than before, as ``scan_en`` now reaches the 42 clock gates. The routed block has 489 cells fewer, with
2,398 hold buffers against 3,043. Hold at FF is thinner, at 3.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - setup, SS, func
     - +69.8 ps
     - +67.3 ps
   * - hold, worst of both modes and all corners
     - +10.1 ps
     - +3.8 ps (FF)
   * - routed cells
     - 63,837
     - 63,348
   * - cell area
     - 10,068.7 um2
     - 10,020.5 um2
   * - clock skew
     - 23.8 ps
     - 20.5 ps
   * - static IR drop, VDD
     - 1.60%
     - 1.60%
   * - power on the workload
     - 63.2 mW
     - 63.2 mW
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.5%
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

Worst paths
-----------

``make path_groups`` on the same layout, with the flow's own extraction (the sign-off command extracts again and
reads the block's worst setup 5 ps better and its worst hold 1.4 ps worse):

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup (ps)
     - Worst setup path
     - FF hold (ps)
     - Worst hold path
   * - find loop, parent read data to parent address
     - 210.7
     - lane 2 ``rdata_out[53]`` to ``raddr_in[5]``
     - 190.2
     - lane 0 ``rdata_out[52]`` to ``raddr_in[2]``
   * - accumulate loop
     - 229.3
     - lane 0 ``slot_sum_t[0][1]`` to ``slot_sum_t[3][0]``
     - 20.4
     - lane 0 ``slot_sum_t[6][18]`` to ``slot_sum_t[4][17]`` (scan input)
   * - track input to the lanes
     - 173.1 (capture to lanes), 176.2 (port to capture)
     - ``u_track_in.in_first`` to lane 1 ``track_count[8]``
     - 5.2
     - ``u_track_in.in_data[39]`` to lane 2's raw store ``wd_in[39]``
   * - vertex output
     - 222.5
     - ``u_vtx_out.vtx_data[31]`` to the port
     - 64.7
     - ``u_vtx_out.vtx_data[43]`` to the port
   * - APB crossing
     - 910.3 (APB to core), 979.3 (core to APB)
     - ``u_apb_regs.zwin[2]`` to ``u_cfg_sync.zwin[2]``
     - not timed
     - the crossings have no hold check

The block's worst setup endpoints are elsewhere: the second multiplier stage of the fit (``z_upper[0]`` to
``product_z[21]``, 62.3 ps) and the dividers' remainder step (``divisor[0]`` to ``remainder_z[17]``, 66.5 ps). A
faster clock would fail there first, at about 1.19 ns. Both are pipeline stages that could take another register,
unlike the find and accumulate loops, which have more than 200 ps to spare and cannot. Hold is closest at the raw
stores' write data, where the macros' 50 ps hold requirement meets the track bus.

Not run here: the long status runs (``make bench-long``, about nine minutes) were run on the frozen RTL only.
