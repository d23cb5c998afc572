Derivative: mutant survivors on the mutated netlist, and the track input's slack
===============================================================================

Survivors run one by one
------------------------

Run 17 left six survivors of the two-lane draw (10, 31, 93, 94, 96 and 102), which were argued from the RTL only.
We ran them as the block's were. The sign-off command's mutated netlist of run 17 selects one draw by the plusarg
``+signoff_mutant=N`` (150 selects none). Each of the twelve bench runs of the derivative's design file, with
``test_mode``, and the first millisecond of ``status_truncated`` and ``status_dropped`` ran at two lanes with each
draw alone and with none, again with ``+verilator+rand+reset+1`` as the command's repeat runs do. Every log with a
draw selected equals the log with none, line for line, apart from the simulator's own lines. Draws 1 and 20, which
the command caught, still fail ``test=cuts`` on the same build, so the selection works.

.. list-table::
   :header-rows: 1

   * - Draw
     - Change in the mutated netlist
     - Outcome
   * - 10
     - ``core_clk`` inverted at the clock gate of lane 0's first output word in ``pvf_vtx_out``
     - survived every run
   * - 31
     - lane 1's ``scatter_word[6]`` stuck at 1 on its way into the sorted store
     - survived every run
   * - 93
     - lane 0's ``slot_time`` loaded on every hand-off word
     - survived every run
   * - 94
     - the allocation write of lane 0's ``slot_sum_w[3]`` in ``pvf_fit`` gated off in a cycle of reset, start or cut
     - survived every run
   * - 96
     - the write of lane 0's ``slot_count[5]`` in such a cycle turned on
     - survived every run
   * - 102
     - the write enable of ``entry_count[4] <= entry_count[3]`` in lane 0's ``pvf_select`` turned on in the list
       clear branch
     - survived every run

Draw 102 writes on every reset and list clear of lane 0, so every run exercises it, but the entry it writes has
``entry_valid[4]`` cleared in the same cycle. A count is read only for ranks below ``vertex_count`` in the lane
controller's send state, and an entry becomes valid only in the write that also sets its count. No port can show
it. Draws 31, 93, 94 and 96 are the block's kinds and have the block's reasons (specification, known gaps). Draw 10
shows only with a core reset pulse shorter than one clock period that covers exactly one rising edge while the
sender is on lane 0's first word. That is below the interface's minimum reset, so the bench does not drive it.

Not run: the status runs in full, gate-level runs, and any formal proof of the six.

Track input at two lanes
------------------------

Run 17 left two track-input path groups with less slack at SS in the derivative than in the block, 158.1 to
136.9 ps (``track_port_to_capture``) and 209.7 to 164.6 ps (``track_capture_to_lanes``). We read the worst paths of
both groups in both layouts, in sessions that load the routed databases as the flow does. The smaller die is not
the cause, and in each group the worst path is another path than the block's.

- Port to capture. The derivative's worst is ``trk_valid`` to the ``trk_ready`` register. Hold repair put a
  ``BUFx4`` (``hold4708``, 40.1 ps) between the pin and the input buffer, and the same path has 180.1 ps in the
  block. That buffer and an earlier capture clock (14.3 ps) make up the loss. At FF the path keeps 38.8 ps of hold,
  of which the buffer gives 16.5 ps.
- Capture to lanes. The derivative's worst is ``in_valid[1]`` into lane 1's z-sort ``track_count[8]``. Its launch
  register drives 46.7 um of wire without a buffer (139.3 against 84.4 ps clock to output in the block's worst
  path), and the endpoint has a 12.5 ps larger setup time. Faster logic after it gives back about 20 ps.

Both groups keep more than 130 ps, so nothing is changed in the derivative's base, which is released.

.. code-block:: text

   group                    block    derivative   (ps, SS, flow extraction as in make path_groups)
   track_port_to_capture    158.1    136.9
   track_capture_to_lanes   209.7    164.6
