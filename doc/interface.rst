Interface
=========

This document specifies what is seen at the ports and registers of ``pvf_top``, fully enough to verify the block
from outside. Units and scaling of every field are given here and nowhere else. The internal structure is in the
specification document (*Cordierite-PVF specification*).

Ports
-----

All inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.25 ns in functional mode, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - APB reset, active low
   * - ``trk_valid``
     - in
     - 1
     - core_clk
     - west
     - track word valid
   * - ``trk_data``
     - in
     - 64
     - core_clk
     - west
     - track word
   * - ``trk_last``
     - in
     - 1
     - core_clk
     - west
     - last track of an event
   * - ``trk_ready``
     - out
     - 1
     - core_clk
     - west
     - the block takes the track word on this edge
   * - ``vtx_valid``
     - out
     - 1
     - core_clk
     - east
     - vertex stream word valid
   * - ``vtx_data``
     - out
     - 64
     - core_clk
     - east
     - header or vertex word
   * - ``vtx_last``
     - out
     - 1
     - core_clk
     - east
     - last word of an event's list
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - south
     - transfer done, transfer error
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, which also opens the clock gates, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - south
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs (chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs, low in the RTL until the chains are stitched

Track input
-----------

A track is transferred on every rising edge of ``core_clk`` at which ``trk_valid`` and ``trk_ready`` are both
high. ``trk_data`` and ``trk_last`` are sampled on that edge. ``trk_last`` marks the last track of an event, so
an event of one track has ``trk_last`` high on its only transfer. An event has at least one track.

.. list-table:: Track word
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Unit
   * - 63:48
     - ``z0``
     - signed, two's complement
     - 10 um
   * - 47:32
     - ``time``
     - signed, two's complement
     - 1 ps
   * - 31:16
     - ``pt``
     - unsigned
     - 1/64 GeV
   * - 15:12
     - ``stubs``
     - unsigned
     - stub count
   * - 11:8
     - ``chi2_class``
     - unsigned
     - chi-squared class
   * - 7:0
     - ``mva``
     - unsigned
     - track quality score, not used by the block

Quality cuts
~~~~~~~~~~~~

A track passes the quality cuts when all three hold: ``stubs >= 4``, ``chi2_class <= 11`` and ``pt >= 128``
(2 GeV). The cuts are fixed.

Admission
~~~~~~~~~

We call the edge that transfers an event's first track the event's start edge, ``S``. Events are numbered from 0
after each core reset, and event ``k`` is given to lane ``k mod NUM_LANES``. ``NUM_LANES`` is 3, and 2 in the
two-lane derivative, whose figures follow in parentheses.

- ``trk_ready`` stays high from an event's first transfer up to and including the edge that transfers its last
  track, and is low in the cycle after that edge. The block never holds the source off inside an event, while the
  source may pause inside an event by holding ``trk_valid`` low. An event ends only with ``trk_last``.
- The first track of the next event is taken at the earliest on edge ``max(S + 1440 / NUM_LANES, L + 2)``, where
  ``S + 1440 / NUM_LANES`` is ``S + 480`` (``S + 720``) and ``L`` is the edge that took the previous event's last
  track. ``trk_ready`` is low from the cycle after ``L`` until the cycle that ends with that edge, is high in that
  cycle, and stays high from then until the next event's last track is taken. So a source that always has a track
  ready starts an event exactly every 480 (720) cycles when each event lasts fewer than 479 (719) cycles.
- ``trk_ready`` is low during a core reset and for some cycles after it, as the section *Resets* gives.
- A track with ``trk_valid`` low is ignored. ``trk_data`` and ``trk_last`` are don't-care then.

Tracks of an event
~~~~~~~~~~~~~~~~~~

The first 256 tracks transferred in an event are candidates. A candidate that passes the quality cuts is *accepted*
and takes part in vertex finding. Every other track of the event is *dropped*: a candidate that fails the cuts, any
track after the 256th, and any track transferred on or after the deadline edge ``S + 1420`` (below). Tracks dropped
after the event's list has been handed to the output unit are not counted. After the 256th track the lane goes on
at once, and the rest of the event is taken at full rate and dropped.

Vertex finding
--------------

The result of an event is defined here exactly, so that a model can predict every output bit.

1. The accepted tracks are put in a stable order by z bin. The bin of a track is ``z0[15:10]`` with bit 15
   inverted, which is ``(z0 + 32768) >> 10``: 64 bins of 10.24 mm from -327.68 mm. Tracks in one bin keep their
   arrival order. Position ``i`` (0 to N-1) of this order is the track's *index*.
2. Tracks ``i < j`` are linked when ``j - i <= 8``, ``|z0_j - z0_i| <= ZWIN`` and ``|time_j - time_i| <= TWIN``,
   with the differences taken exactly (17 bits) and ``ZWIN`` and ``TWIN`` the unsigned 16-bit windows set over APB.
3. A *component* is a connected set of linked tracks. Its *root* is its lowest index.
4. Each track has a weight ``w = pt[15:4]`` (12 bits, 0.25 GeV). For each component the block sums in index order:

   - ``sum_w``, the sum of ``w`` (20 bits, unsigned, cannot overflow),
   - ``sum_z``, the sum of ``floor(w * z0 / 64)``, saturated to the signed 22-bit range after every addition,
   - ``sum_t``, the same with ``time``,
   - ``count``, the number of tracks (9 bits).

5. Components are ranked by ``sum_w``, highest first, and on equal ``sum_w`` by the lower root. The first eight
   (fewer if there are fewer components) are the event's vertices, in rank order.
6. For each vertex, ``z = trunc(sum_z * 64 / sum_w)`` and ``t = trunc(sum_t * 64 / sum_w)``, where ``trunc``
   rounds toward zero. ``sum_w`` is at least 8, because the cut on ``pt`` gives every accepted track a weight of 8
   or more. Every product lies within ``512 * w`` of zero and saturation only reduces a sum, so
   ``|sum_z| <= 512 * sum_w`` and both quotients always fit the signed 16-bit field.

An event with no accepted track has no vertices.

Deadline and truncation
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a deadline at edge ``S + 1420``. If the lane has not completed vertex finding by then, it is cut:

- Tracks of the event that arrive from the deadline on are dropped. The header's ``accepted`` count is the number
  of tracks accepted before the deadline.
- Components whose sums were complete before the deadline keep their place in the ranking; the others are lost.
  Which components are complete depends on the lane's progress, so the list is the ranking, steps 5 and 6, of a
  subset of the event's components, each with its exact sums. If sorting or edge building was still running, the
  subset is empty.
- The header's ``truncated`` bit is set.

An event whose vertex finding completes before the deadline is never flagged, whatever its size.

This document leaves the subset free. It follows from the lane's internal cycles: the length of each find walk,
the path-halving writes that shorten later walks, the order in which the last open components are written out and
a wait for the lane's previous hand-off. A later revision may change any of them without a change at the ports.
The specification (*Cordierite-PVF specification*, section *Cycles of a lane*) gives the cycles of this block
exactly, and the reference model and the testbench predict every cut list from them.

Vertex output
-------------

Each event's list is sent exactly 1536 cycles after its start edge: ``vtx_valid`` is high with the header word in
the cycle that ends with edge ``S + 1536``, so the receiver samples the header on that edge. The vertex words
follow on consecutive cycles in rank order. ``vtx_last`` is high on the final word of the list, which is the header
itself when there are no vertices. ``vtx_valid`` is low between lists, and ``vtx_data`` and ``vtx_last`` are zero
then. There is no backpressure. Lists of different events never overlap, since start edges are at least 480
(720) cycles apart.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``event``
     - event number since the core reset, modulo 65536
   * - 47:46
     - ``lane``
     - lane that processed the event
   * - 45:42
     - ``vertices``
     - number of vertex words that follow, 0 to 8
   * - 41
     - ``truncated``
     - the lane was cut at its deadline
   * - 40:25
     - ``dropped``
     - tracks dropped, saturating at 65535
   * - 24:9
     - reserved
     - zero
   * - 8:0
     - ``accepted``
     - tracks accepted, 0 to 256

.. list-table:: Vertex word
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - 63:48
     - ``z``, signed
     - 10 um
   * - 47:32
     - ``t``, signed
     - 1 ps
   * - 31:12
     - ``sum_w``, unsigned
     - 0.25 GeV
   * - 11:9
     - reserved
     - zero
   * - 8:0
     - ``count``
     - tracks

APB registers
-------------

The APB slave follows the AMBA 3 APB protocol. A transfer completes on the edge at which ``apb_psel``,
``apb_penable`` and ``apb_pready`` are high. ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle and are
zero otherwise. ``apb_pready`` is low while the APB logic is in reset, so no transfer completes then. Reads of
``ID``, ``CTRL``, ``ZWIN`` and ``TWIN``, and every transfer that ends in an error, complete in the access cycle. A
transfer that ends in an error sends no snapshot.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read only
     - 0x50564631
     - block identifier
   * - 0x004
     - ``CTRL``
     - read/write
     - 0x00000000
     - 31:0 reserved, read as zero, writes ignored
   * - 0x008
     - ``ZWIN``
     - read/write
     - 0x00000096
     - 15:0 z window (10 um), 31:16 reserved
   * - 0x00C
     - ``TWIN``
     - read/write
     - 0x00000064
     - 15:0 time window (1 ps), 31:16 reserved
   * - 0x020
     - ``EVENTS``
     - read only
     - 0
     - 15:0 lists sent since the core reset (wrapping), 31:16 truncated lists sent (saturating)
   * - 0x024
     - ``DROPPED``
     - read only
     - 0
     - 23:0 sum of the dropped counts of lists sent (saturating), 31:24 zero

``CTRL`` bit 0 is reserved for a weight-saturation enable. Reserved bits read as zero. A read or write of an
address not in the table, and a write to ``ID``, ``EVENTS`` or ``DROPPED``, completes with ``apb_pslverr`` high
and changes nothing.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

``ZWIN`` and ``TWIN`` are held in the APB domain and copied to the core as one snapshot after every write. A
write completes in the access cycle (no wait state) unless the core has not yet taken the previous write's
snapshot, in which case ``apb_pready`` stays low until it has. The core uses the new windows for every event
whose start edge comes at least 8 ``core_clk`` cycles after the write's completing edge plus 2 ``apb_clk``
cycles. An event already in progress judges the links of the tracks before some index with the old windows and of
the rest with the new ones, so software changes the windows only between events.

Status reads
~~~~~~~~~~~~

A read of ``EVENTS`` or ``DROPPED`` captures both status registers in the core and returns the addressed one.
It takes wait states while the request and acknowledge cross the clock domains, typically 3 to 5 ``apb_clk``
cycles. While the core is in reset, a status read completes without wait states and returns the value of the
last completed capture (zero after an APB reset). A list counts in ``EVENTS`` and ``DROPPED`` on the edge that
samples its header, so a capture after that edge includes it.

Resets
------

Both resets are active low, asynchronous to every clock, and are synchronized in their own domain on both edges.
Each clock must run during its reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``core_rst_n``
     - 40 ns, with ``core_clk`` and ``apb_clk`` running
     - Clears the track input, the lanes and the output unit. Events in progress are discarded and no list of
       theirs is sent. A list being sent is cut off without ``vtx_last``. The status counters and the event
       number return to zero and the next event goes to lane 0. The APB registers keep their values and the core
       keeps the snapshot it holds. A snapshot that crosses during the reset is taken.
   * - ``apb_rst_n``
     - 40 ns, with ``apb_clk`` and ``core_clk`` running
     - Returns ``CTRL``, ``ZWIN`` and ``TWIN`` to their reset values and sends them to the core as a new snapshot
       when the APB reset ends. The core goes on working, and events that start after that snapshot has been
       taken use the reset values. A transfer in progress is abandoned.

The resets overlap when ``apb_rst_n`` falls at least 40 ns before ``core_rst_n`` rises. The core then takes the
reset values before its own reset ends, so the first event after the resets uses them. With less overlap the
core takes the reset values either then or only after the APB reset, as the rows above say, so at power-up both
resets must overlap.

Timing of a core reset at the ports:

- ``trk_ready`` and ``vtx_valid`` fall at most 4 ``core_clk`` edges after ``core_rst_n`` falls. Tracks
  transferred on those edges belong to an interrupted event and are discarded with it. From then until the end of
  the reset no track is transferred and no vertex word is sent.
- After ``core_rst_n`` rises, ``trk_ready`` rises on the 16th or 17th ``core_clk`` edge, 13 edges after the core
  logic leaves reset, which itself happens 3 or 4 edges after ``core_rst_n`` rises. The first track is taken on the
  17th or 18th edge at the earliest.
- After a core reset the source must discard the rest of the event it was sending and resume with the first track
  of its next event. The block takes the first track transferred after the reset as the first track of an event.

Timing of an APB reset at the ports: ``apb_pready`` is low from at most 3 ``apb_clk`` edges after ``apb_rst_n``
falls until 2 or 3 edges after it rises. A transfer may start in the first cycle after that. The reset values go
to the core in that cycle, and a configuration access waits until they have gone, which takes longer only after
a reset shorter than its minimum.

In scan shift mode (``test_mode`` high) the resets reach the logic directly, without synchronizers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Snapshot of the windows
     - APB write while the previous snapshot crosses
     - The write waits until the core has taken the previous snapshot, so the core always ends with the last
       written values.
   * - Snapshot in a core reset
     - APB write during a core reset, or a core reset while a write's snapshot crosses
     - The core takes the snapshot on the write's toggle, in its reset or after it, and ends with the new values.
   * - Snapshot in an APB reset
     - APB reset while a write's snapshot crosses
     - The core holds the old or the written values until the reset values arrive after the APB reset. When both
       resets are low together it may take the reset values at once, and it does so when they overlap. It never
       holds a mixture.
   * - Status capture
     - Status read while the core resets
     - The read completes at once with the last captured values. A capture in flight is finished or ignored, and
       the copy is either the whole capture or the previous one.
   * - Lane of event k
     - Event k + NUM_LANES starts while event k is still in readback or its list still waits for its slot
     - The new event's fit waits until the earlier list has been handed over, and its hand-off waits until the
       earlier list has been sent. Neither event's output changes.
   * - Vertex output
     - Lists of two lanes
     - Never meet, since start edges are at least 480 (720) cycles apart and a list is at most 9 words.
   * - Parent array word
     - A path-halving write and a find read of the same word on one cycle
     - Never issued: the halving write is dropped. Results do not change, only the number of find steps.
   * - Top-8 list
     - Two components with equal ``sum_w``
     - The lower root ranks first.
