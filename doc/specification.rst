Cordierite-PVF specification
============================

Cordierite-PVF is the primary-vertex finder of a Level-1 track-trigger correlator ASIC. It takes one event of up to
256 tracks at a time, groups tracks that lie close in z and time into vertices, and sends the eight vertices with
the highest summed weight to the global trigger, in a fixed slot 1536 cycles after the event's first track. It is
one flat block in ASAP7 at 800 MHz with about 50,000 standard cells and twelve SRAM macros.

The ports, registers, word formats and the exact result of an event are in the interface document
(*Cordierite-PVF interface*). This document describes how the block produces them.

Structure
---------

The work is split into ``NUM_LANES`` identical lanes (3; the trial synthesis chose between 2 and 3), and events are
dealt to them round robin. Each lane sorts its event by z bin, links neighbouring tracks into connected
components, fits each component and keeps the best eight. The two-lane derivative builds the same RTL with
``NUM_LANES`` at 2 (section *Two-lane derivative*).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``pvf_track_in``
     - core
     - captures the track port beside the west pins, drives ``trk_ready``, admits events, stamps the start edge,
       deals events to lanes
   * - ``pvf_lane``
     - core
     - one lane: the units below and its four memories
   * - ``pvf_zsort``
     - core
     - quality cuts, ingest into the raw store, 64-bin histogram, prefix sum, scatter into the sorted store
   * - ``pvf_edges``
     - core
     - eight-track window over the sorted store, link tests against ``ZWIN`` and ``TWIN``
   * - ``pvf_unionfind``
     - core
     - union of roots while edges are built, find with path halving during the fit, root flags
   * - ``pvf_fit``
     - core
     - weights and products, eight open-component registers, accumulator writes
   * - ``pvf_select``
     - core
     - top-8 list and readback of the winners
   * - ``pvf_divide``
     - core
     - weighted means of z and t
   * - ``pvf_lane_ctrl``
     - core
     - phase sequence, deadline, hand-off to the output unit
   * - ``pvf_vtx_out``
     - core
     - one result buffer for each lane, sends each list in its slot from flops beside the east pins
   * - ``pvf_apb_regs``
     - APB
     - APB slave, register file, configuration snapshot and status request
   * - ``pvf_cfg_sync``, ``pvf_status_sync``
     - both
     - core side of the configuration and status crossings
   * - ``pvf_sram_sp256x64``, ``pvf_sram_2p64x64``
     - core
     - wrappers of the SRAM macros
   * - ``pvf_clock_gate``, ``pvf_sync``, ``pvf_reset_sync``
     -
     - wrappers of the ICG cell, the two-flop synchronizer and the reset synchronizer

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Word
     - Written by
     - Read by
   * - raw track store
     - ``fakeram_256x64``
     - the track word, at the arrival number of accepted tracks
     - ingest
     - scatter
   * - sorted track store
     - ``fakeram_256x64``
     - the track word, at its index
     - scatter
     - edges, fit
   * - parent array
     - ``fakeregfile_64x64``
     - four 16-bit entries; entry ``i`` is word ``i[7:2]``, bits ``16*i[1:0] +: 16``; bits 7:0 hold the parent
       index and bits 15:8 are zero
     - union, path halving
     - find
   * - accumulator
     - ``fakeram_256x64``
     - ``sum_w`` in 63:44, ``sum_z`` in 43:22, ``sum_t`` in 21:0, at the component's root
     - fit, once for each component
     - readback of the winners

Every macro sits behind a wrapper. The single-port macros return read data in the cycle after a read, and that data
is only used in that cycle. The register file's write mask selects one or more 16-bit entries. The kit's
behavioural model of the register file has the wrong ports, so the testbench uses its own model written from the
macro's LEF and Liberty. That model reports an error when a read and a write meet on one word in the same cycle,
because the macro's views do not define the read data then. No location is read before it has been written in the
same event, so the memories need no clearing.

The macros have only a typical timing view, so they carry a 10% derate on top of the 5% OCV derate.

Lane schedule
-------------

Cycles count from the event's start edge. The table gives each phase's length for 256 accepted tracks.

.. list-table::
   :header-rows: 1

   * - Phase
     - Units
     - Memories
     - Cycles
     - Ends by cycle
   * - ingest, quality cuts, z histogram
     - ``pvf_zsort``
     - raw write
     - 256
     - 258
   * - prefix sum of the histogram
     - ``pvf_zsort``
     -
     - 16
     - 274
   * - scatter into index order
     - ``pvf_zsort``
     - raw read, sorted write
     - 260
     - 534
   * - edges against the 8 predecessors, union
     - ``pvf_edges``, ``pvf_unionfind``
     - sorted read, parent write
     - 420
     - 954
   * - find each track's root, accumulate, top 8
     - ``pvf_unionfind``, ``pvf_fit``, ``pvf_select``
     - sorted read, parent read and write, accumulator write
     - 330
     - 1284
   * - read back the winners, divide
     - ``pvf_select``, ``pvf_divide``
     - accumulator read
     - 80
     - 1364
   * - hand-off to the output unit
     - ``pvf_lane_ctrl``
     -
     - 9
     - 1373

The deadline is at cycle 1420. A phase before readback that is still running then is cut, readback and division
(never cut) run on the top-8 list as it stands, and the header is flagged truncated. Readback, division and
hand-off take at most 89 cycles, so the hand-off ends by cycle 1509, before the slot at 1536. The phase lengths
of the table are typical. An event of unusual shape, with many separate roots joined late and long find walks, can
still reach the deadline and is then flagged, as the interface document allows. Which components a cut list
holds follows from the lane's cycles below.

Events start at least 1440 / ``NUM_LANES`` cycles apart, so each lane gets a new event at most every 1440 cycles.
A lane's next event may start ingest while the previous one is still in readback, division or hand-off, or while
the previous list waits in the output unit. Two rules keep them apart:

- The next event's fit waits until the previous event's hand-off has ended, because both use the accumulator and
  the top-8 list.
- The next event's hand-off waits until the previous list has been sent, because the lane has one result buffer.

A full event reaches its fit long after both waits have ended, so neither costs a full event any time. A short
event that starts 1440 cycles behind a truncated one on its lane reaches its fit at cycle 1465 at the earliest,
while the truncated event's hand-off can last until cycle 1509, so its fit can wait up to 45 cycles.

Cycles of a lane
~~~~~~~~~~~~~~~~

The content of a cut list depends on how far the fit has come, so we fix the lane's cycles exactly. The reference
model and the testbench predict every list from them, a cut one included. Cycle ``c`` of an event ends with edge
``S + c``, and the lane sees each track two cycles after its transfer. In the table, ``a`` is the transfer offset
of the last candidate (the 256th, or the track with ``trk_last``), ``N`` is the number of accepted tracks and
``X`` the number of extra union writes, the sum of ``k - 1`` over the tracks that join ``k > 1`` separate roots.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - sort starts
     - ``a + 3``
   * - edge building starts
     - ``a + 24 + N``, or ``a + 22`` when ``N`` is 0
   * - fit starts, ``F``
     - ``a + 30 + 2N + X``, or ``a + 25`` when ``N`` is 0, and never before the cycle after the first cycle in which
       the previous event's hand-off has ended
   * - track ``j`` reaches the accumulate step
     - ``F + 6 + k``, where ``k`` counts from 0 the find loop cycles that precede the one in which ``j``'s root is
       found
   * - a complete component is written and offered
     - one cycle after the accumulate step of the track 8 indices past its last member
   * - components still open after the last track
     - leave their registers one a cycle from the cycle after the last accumulate step, lowest register first, and
       each is written and offered in the cycle after it leaves, also when a component closes at the last track
   * - list taken
     - two cycles after the last offer, or ``F + 2`` when ``N`` is 0

The find loop starts in cycle ``F + 1`` and takes the tracks in index order. In each cycle it does one of the
following, and a root track that comes next is never resolved in a cycle in which a walk ends:

- With no walk in progress and a root track next, that track is resolved from its flag with no read. The walk of
  the following track, if that one is no root, is launched in the same cycle.
- With no walk in progress and a track that is no root next, its walk is launched by a read of its own entry.
- With a walk in progress, the entry read in the cycle before arrives. If it names a root, the walk's track is
  found, and the next track's walk is launched in the same cycle when the next track is no root. Otherwise the
  loop reads the entry it names, which is one find step.

A new component takes the lowest free open-component register, a closing register counting as free in the cycle
it closes. The lane is cut in cycle 1420 when the list would be taken after it. The components offered up to
cycle 1419 stay in the top-8 list and the rest are lost. A lane that has not started its fit by cycle 1420 clears
the list. It is cut in cycle 1420, in cycle 1421 when it sees its last candidate in cycle 1420, and in cycle 1422
when it is still in ingest at cycle 1421. Note that a list taken in cycle 1420 is not cut, while one taken in
cycle 1421 is flagged truncated although every component was offered.

After the take in cycle ``T`` (for a cut list, the cycle of the cut) with ``V`` vertices, the header is handed to
the output unit in cycle ``T + 8 + 9V`` (``T + 5`` with no vertex), or one cycle after the lane's previous list has
left the output unit, whichever is later. The vertex words follow one a cycle, and the lane's back phases are idle
again from the cycle after the last one. A dropped track is counted when it is transferred at least three cycles
before the header is handed over.

As an example, take an event of twelve accepted tracks in one z bin, with the last one transferred at offset 1341.
Track 6 is a hub that joins the separate roots 1, 2, 3 and 5, so ``X`` is 3. Track 4 hangs below root 3, track 9
below root 7, and tracks 0, 8, 10 and 11 stand alone. The fit starts in cycle 1341 + 30 + 24 + 3 = 1398. The vector
run plays this event after a core reset and compares its list bit for bit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1399 to 1411
     - find loop: track 4 takes two steps, and roots 7 and 10 each wait one cycle behind a walk that ends
   * - 1404 to 1416
     - accumulate steps of tracks 0 to 11
   * - 1414
     - root 0 offered, closed at track 8, which takes its register 0 in the same cycle
   * - 1417 to 1421
     - roots 8, 1, 7, 10 and 11 leave registers 0 to 4
   * - 1418, 1419
     - roots 8 and 1 offered and kept
   * - 1420
     - cut, since the list would be taken in cycle 1424, so roots 7, 10 and 11 are lost

Z sort
~~~~~~

Ingest writes each accepted track to the raw store at its arrival number and counts it in its z bin (64 counters
of 9 bits, in a clock-gated bank). The prefix sum turns the counts into the first index of each bin, four bins a
cycle. Scatter reads the raw store in order and writes each track to the sorted store at its bin's next index,
which makes the sort stable.

Edges and union
~~~~~~~~~~~~~~~

The edge builder reads the sorted store in index order and keeps the last eight tracks in a register window, with
each one's current root label. The new track ``j`` is compared with the window in parallel. The set of roots to
join is the labels of the linked window entries plus ``j`` itself. The smallest of them becomes the root of all,
and every other root ``r`` in the set is written as ``parent[r] = min`` and loses its root flag. The window's
labels that equal any joined root are changed to the new root in the same cycle. Because the window always holds
current roots, the edge phase needs no find.

The parent array takes one write a cycle. A track linked to window entries of ``k`` separate roots needs ``k``
writes, so it holds the window for ``k - 1`` extra cycles. Linked window entries with separate roots lie more than a
window apart from each other in z or t, so ``k`` is at most 4 with box windows, and the total number of writes is
below the number of tracks. A 256-bit root flag vector in flops records which indices are roots.

Find and fit
~~~~~~~~~~~~

The fit reads the sorted store again in index order. For each track it walks the parent array to the root, one
step a cycle, and ends the walk as soon as the root flag of the entry read is set. Each step is a loop from the
register file's read data back to its read address, which cannot be registered without halving the lane's rate.
Path halving: whenever a step reads the parent ``p`` of an entry ``x`` that is not a root, and the next step
reads ``p``'s parent ``g``, ``g`` is written into ``x``'s entry in the cycle after it is read. The write is dropped
when it would meet that cycle's read on one word. Dropping it changes the number of steps, never a root.

Consecutive members of a component are at most eight indices apart, since the edge that joins the two sides of
any gap spans at most eight. The fit therefore sums in eight open-component registers (root, ``sum_w``, ``sum_z``,
``sum_t``, ``count``, last member). At every track ``j``, the component whose last member is ``j - 8`` is complete
unless ``j`` belongs to it, and it gives up its register in that cycle. When ``j``'s root is not open, ``j`` starts
a component in a free register, and there always is one. A complete component is written to the accumulator once,
at its root, and offered to the top-8 list. After the last track the open registers are written out one a cycle,
lowest register first.

The weight register feeds two-stage pipelined multipliers for ``w * z0`` and ``w * time``. The accumulate step,
from an open-component register through the saturating adder and back, is a single-cycle loop beside the
accumulator.

Top 8, readback and division
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-8 list holds root, ``sum_w`` and ``count`` for the eight best components seen so far, ordered by rank. An
offer is compared with all eight entries at once and inserted in one cycle. After the fit, the winners are read back
from the accumulator in rank order and divided. The dividers compute the magnitude of the quotient and then its
sign, so that the result rounds toward zero. The quotient always fits 16 bits, so no clipping is needed. Results are
collected in the lane and handed to the output unit as one header word and up to eight vertex words.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With three lanes the block takes one event every 480 cycles (1.67 MHz at 800 MHz), and each list leaves 1536
cycles (1.92 us) after its first track. With two lanes it takes one event every 720 cycles, with the same
latency.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Domain
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - track input, lanes, vertex output, core side of the crossings
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave and register file

The two clocks are asynchronous. The crossings are:

Both data crossings follow one rule. The sender changes the value only together with the toggle that announces
it, and only once the other side has taken the previous value, and the receiver loads the value only on a toggle
change. The value is then still for at least one period of the receiving clock before it is loaded, which is what
the crossings' bound of one ``core_clk`` period assumes.

- Configuration: the APB side holds ``ZWIN`` and ``TWIN`` and flips a toggle on each write. The core synchronizes
  the toggle with ``pvf_sync``, loads the snapshot when the synchronized toggle differs from its acknowledge, and
  sets the acknowledge to that toggle. The APB side holds a further write until the acknowledge returns. Both
  ends run through a core reset, so a write that crosses during a core reset is loaded.
- APB reset: the registers stand still through the reset and the toggle is cleared, which the core answers like
  any other toggle change. In the first cycle after the reset in which the acknowledge has returned, the
  registers take their reset values and the toggle flips, so the core loads them as a new snapshot.
  Configuration accesses wait until then.
- Both resets: the APB reset crosses into the core through ``pvf_sync``. While the core sees both resets, it sets
  its windows to the reset values itself and follows both toggles with its acknowledges without a load or a
  capture. Both handshakes therefore start known after power-up, and the core holds the reset values before its
  reset ends when the resets overlap.
- Status: a status read flips a request toggle. The core synchronizes it, captures its counters into a holding
  register and flips its acknowledge toggle, in a core reset as well. The APB side synchronizes the acknowledge,
  copies the held value into its own register and completes the read. The core's reset flag crosses into the APB
  domain through ``pvf_sync`` so that a read during a core reset completes at once with the APB side's copy.

``core_rst_n`` and ``apb_rst_n`` pass through two-flop synchronizers (``pvf_reset_sync``) on both edges, so every
flop sees its reset synchronously. The ASAP7 scan flop has no asynchronous reset. In the core the synchronized
reset first stops ``trk_ready`` and ``vtx_valid`` from their flops and resets the other logic one cycle later, so
no track is taken while the logic behind the port is in reset. Each clock gate's enable is forced on while its
domain is in reset, so that gated banks see the reset edges. The minimum reset length in the interface document
covers the synchronizer, the gated banks and both crossings' handshakes with margin.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` forces the clock gates open. With ``test_mode``
high and ``scan_en`` low the block gives the same results as in functional mode.

Clock gates
~~~~~~~~~~~

``pvf_clock_gate`` wraps an ICG cell. It gates each register bank that holds still for most of an event: the
histogram, the edge window, the open-component registers, the top-8 list, the dividers and the output buffers.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized cell area, 8,422.6 um2, and the twelve macros,
7,022.4 um2. At the starting utilization of 52% the core needs 29,702 um2, which at 1.6:1 is 218.0 by 136.3 um.
Both sides are snapped to 2.16 um, a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that macros
flush with the core edge keep their pins on track.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 218.16 x 136.08 um, 29,687 um2, 52.0% of it cells and macros at synthesis
   * - die
     - 226.80 x 144.72 um, 32,823 um2, with a 4.32 um margin
   * - lane slice
     - 72.72 um wide, lane 0 to the west
   * - north channel between the track stores
     - 39.28 um
   * - south channel between the parent array and the accumulator
     - 47.64 um
   * - centre band between the macro rows
     - 52.08 um
   * - macro halo
     - 2.16 um in x, 1.08 um in y

Each slice has its raw store (MY, pins east) and sorted store (R0, pins west) on the north edge, and its parent
array (MY, pins east) and accumulator (R0, pins west) on the south edge, so each pair's pins face the channel that
holds the logic using them. Neighbouring slices meet at pinless edges. The track pins lie on the west edge and the
vertex pins on the east edge, both in the centre band. The APB pins and ``apb_clk`` are in lane 0's south channel,
``core_clk``, the resets and the test controls in lane 1's, and the scan data pins in lane 2's.

The macros have 1,119 input pins that need 50 ps of hold at every corner. At about five buffers a pin that is up to
5,600 cells or 550 um2, which the gap between the placed 56.6% and the checked ceiling of 70% holds. The routed
block has about 2,800 hold buffers.

Release 1.0 signed off with 3.8 ps of hold at FF, at the raw stores' write data from the track bus. The flow
repaired hold to 5 ps on its own extraction, which reads up to 1.4 ps better than the sign-off's, and the macros'
50 ps hold requirement comes from a typical view that is read unchanged at FF. From release 1.1 the flow repairs
hold to 12 ps (the 10 ps target and 2 ps for the extraction gap), and in the flow only, the macros' clock pins
carry 5 ps more hold uncertainty than the clock (10% of the typical requirement, as the macros' delays carry a 10%
derate), so a path into a macro ends with at least 15 ps on the flow's figures.

Spare cells
~~~~~~~~~~~

From release 1.1 the base revision carries spare cells, so that a late change or a fix found on silicon can be
made in metal alone: the same cells in the same places, with only wiring changed. The mix and the places follow
from the late changes the block can expect:

- a change at a lane's fit input, such as the weight cap of the late change section: a compare with a constant
  and a 12-bit multiplexer ahead of ``weight``, with one flop loaded when the fit starts. A trial mapping of that
  expression onto the types below gave 27 gates a lane: 9 AND2, 4 OR2, 5 NAND2, 1 NOR2, 4 inverters, 1 AOI21
  and 3 OAI21. Mapped onto NAND2, NOR2, AOI21, OAI21 and inverters alone it took 39.
- one more configuration bit: a flop with its write decode and read-back path in ``pvf_apb_regs``, and a flop with
  its load multiplexer in ``pvf_cfg_sync``.
- a fix in the vertex output unit's words or handshake.
- a gate or an inverter anywhere else in the standard-cell area, to mend a polarity or a missing term.

Each lane's group holds the lane's change twice over, and the other groups hold their change at least twice.

.. list-table:: Spares a group (all RVT, ``_ASAP7_75t_R``)
   :header-rows: 1

   * - Type
     - Lane (each of 3)
     - APB registers
     - Configuration synchronizer
     - Vertex output (each of 2)
     - Spread (each point)
   * - ``SDFHx1`` scan flop
     - 2
     - 2
     - 2
     - 2
     - 0
   * - ``AND2x2``
     - 20
     - 14
     - 2
     - 4
     - 0
   * - ``OR2x2``
     - 16
     - 6
     - 2
     - 4
     - 0
   * - ``NAND2x1``
     - 12
     - 6
     - 4
     - 4
     - 1
   * - ``NOR2x1``
     - 12
     - 8
     - 2
     - 4
     - 1
   * - ``INVx1``
     - 16
     - 6
     - 2
     - 4
     - 1
   * - ``AOI21x1``
     - 6
     - 4
     - 2
     - 2
     - 1
   * - ``OAI21x1``
     - 8
     - 4
     - 4
     - 2
     - 1
   * - ``XOR2x1``, ``XNOR2x1``
     - 2 each
     - 0
     - 1 each
     - 2 each
     - 0
   * - ``BUFx2``
     - 2
     - 2
     - 3
     - 2
     - 1
   * - ``HB1xp67`` hold buffer
     - 4
     - 2
     - 2
     - 2
     - 0
   * - ``TIELOx1``, one for each 16 tied inputs or fewer
     - 13
     - 7
     - 4
     - 4
     - 1

Groups and places. The spares are made after the first global placement, before the scan chains are stitched,
at places the flow finds by query from that placement:

- lane ``N``: on the line from the centroid of the sorted store's ``rd_out[31:20]`` pins to the centroid of the
  lane's ``u_fit.weight`` registers, halfway, or nearer the registers until the whole group box lies 8 um or more
  outside every macro, so that the macro pins keep their room for hold buffers.
- APB registers and configuration synchronizer: at the centroid of the unit's registers.
- vertex output: two groups, at the centroids of the west and the east half of the ``u_vtx_out`` registers.
- spread: a grid of points 36 um apart in x and 34 um apart in y over the core, each point whose box lies outside
  the macros and their halos.

A group of the APB registers, the synchronizer or the vertex output whose box comes within 8 um of a macro there
moves to the nearest place where it does not.

Each group is laid in a box of 20 by 12 um round its centre (8 by 6 um for a spread point), and detailed
placement legalizes it with the rest of the design. Spares are named ``spare_GROUP_TYPE_N``, their tie cells
``spare_GROUP_tie_N``.

Inputs and connections. Every input of a spare gate, and the data input of a spare flop, is tied low through a
tie cell of its own group, so a spare draws only leakage. Gate outputs stay open. The spare flops are wired like
every other flop in the base revision: when they are made, before the tree is built, the clock pin goes on the
root net of the unit's clock ahead of any clock gate (``apb_clk`` for the APB group, ``core_clk`` for the
others), and the scan enable on ``scan_en``. The chains are stitched with them, and a chain never ends on a spare
flop, so that a later change cannot turn a chain's last flop into a synchronizer's first stage. A change then only
rewires a spare flop's data input and output, so the clock tree and the chains stay as they are: a later change's
clock-tree check sees the same sinks, and its scan-shift check the same chains. In the base revision the trees have
twelve more ``core_clk`` sinks and two more ``apb_clk`` sinks, and the chains fourteen more flops.

Kept, never used. The spare gates, their tie cells and the tie nets are marked don't-touch when they are made,
so repair neither sizes, buffers nor removes them. The spare flops are left free through the clock tree, whose
builder stops on a don't-touch sink, and are marked don't-touch after it. Repair adds cells of its own and never
takes a spare. ``HB1xp67`` is on the flow's don't-use list, so every hold buffer of that type is a spare.

Cost. A lane group has 102 spares and 13 tie cells, the APB group 54 and 7, the synchronizer's 27 and 4, each vertex
output group 34 and 4, and each spread point 6 and 1. The grid leaves 15 spread points clear of the macros, so there
are 618 cells of 54.9 um2, 0.54% of the routed cell area and 0.2 points of utilization. The run record gives the
measured figures. The placement check holds the count of each type in each group, the distance of every spare from
the macros and of each lane group from its fit unit and sorted store, and the spread over the grid.

A change made from spares. The changed cones are cut at every base net that already computes one of their terms: a
net of the new synthesis whose value equals a net of the base layout's netlist on the same random patterns at the
registers, ports and macros, and which the equivalence tool then proves equal over those leaves, takes that net.
The equivalence checks then prove the whole. What remains is synthesized onto the spare types alone (the team's
synthesis with every other cell marked don't-use, for area). Each gate then takes the nearest free spare of its
type, in rounds from the cone's fixed pins inwards, and each new flop a spare flop of its clock in its unit's
group. Since release 1.5 no gate takes a spare farther from its place than the spare plan's group spacing ("The
grade's change", Spares). A spare's tied inputs leave their tie net and join the cone's nets, and the endpoint pins leave their old
drivers, which stay in place with open outputs. Only the changed nets are routed, and the supply mesh on M8 and M9,
the vias between them and V7 below them may not change. The stage writes which spare became which new register, for
the sign-off configuration's crossing entries. Every changed endpoint must keep the flow's 12 ps of hold, and the
block its setup and electrical limits. The stage fails where one does not. Since release 1.4 a register input of
the change that comes near the hold margin takes a spare hold buffer by itself ("Fewer masks and the derivative's
change", Hold). The late change needed none (runs 12 and 21).

Power grid
~~~~~~~~~~

Rails run on M1 and M2. Straps on M5 (2.16 um pitch), M6 (4.32 um) and M7 (5.4 um) carry the supply up to a mesh
on M8 and M9. The M7 pitch puts a strap of each net over every macro, the 8.36 um parent array included. A macro
grid doubles the M5 and M6 straps over the macros, since the parent array's drop was set by its two M5 straps of
each net. The chip's bumps are modelled as one of each net every 50 um, each spread over a 16 um pad on the M9
straps beneath it. The rails alternate by rows: VDD rows at y = 10, 60 and 110 um and VSS rows 25 um above them,
with each VSS column 6.25 um west of a VDD column (x = 16.82 and 10.57 um first), five columns of each. The die margin of two 2.16 um steps is what lets three
rows of pads of each rail fit the die's height. M8 and M9 carry four 2 um straps of each net per 50 um, the widest
that the layers allow, since the mesh set the drop with thinner and fewer straps.

Clock tree
~~~~~~~~~~

Both trees start at their south pins. Clock wires are estimated on M5, and the tree builder's skew is bounded so
that the port registers stay at the mean arrival. The macros' clock pins are taken off before the tree is built and
then hung on leaf buffers of their own at register depth, so they are clocked with the registers that drive them.
The measured figures are in the run records.

Test
----

The block uses full scan. Every flop but those of the reset synchronizers becomes an ASAP7 scan flop, swapped after
the floorplan and stitched by location after the first global placement. There are eight chains, seven on
``core_clk`` and one on ``apb_clk``, so no chain crosses domains and no lockup latch is needed. The scan ports
stand in the RTL, with ``scan_out`` tied low until stitching. ``scan_en`` gets its own buffer tree.

Verification
------------

The block is signed off by the ``signoff`` command on ``signoff/pvf.toml``. It runs the testbench on the RTL and
on both netlists, coverage, mutants, equivalence, crossings, timing in both modes at SS, TT and FF with extracted
parasitics, the electrical and clock checks, placement, routing, the grid, power and static IR drop, DRC and LVS.
The project's own checks cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Make target
   * - no control output unknown after reset
     - four-state simulation of the RTL and of the routed netlist from an unknown start
     - ``xprop``, ``xprop-netlist``
   * - data crossings hold their values while they cross, around resets too
     - four-state simulation of the RTL that watches the configuration snapshot and the status hold: data changes
       only with its toggle and stays still until taken, loads answer a toggle and come at least one ``core_clk``
       period after a change, through both reported cases and sweeps of overlapping resets in 10 ps steps, and
       the reset windows when ``trk_ready`` rises after resets that overlap by 40 to 50 ns
     - ``crossing``
   * - scan chains
     - a pattern shifted through each of the eight chains of the placed netlist
     - ``scan-shift``
   * - SLVT at most 28% of cells
     - share of each Vt flavour in the routed block
     - ``vt_share``
   * - 52% starting utilization, floorplan, scan targets and spare cells
     - utilization, macro roles and orientations, keep-outs, pin sides, chains and layers of the placed block,
       and the spares' count by group and type, ties, clocks, chain ends and room from the macros
     - ``check_floorplan``
   * - pin order
     - the pin order file, with each pin on its edge
     - ``pin_order``
   * - skew and insertion delay
     - clock arrivals at every register and macro at SS and FF
     - ``clock_report``
   * - equivalence in CI
     - the placed, stitched netlist proved equal to the RTL
     - ``equiv``
   * - metal-only ECO revision
     - the wiring shapes that differ from the base revision on each layer, none on V7, M8, V8 and M9
     - ``eco-layers``
   * - the 900 MHz grade's pins
     - the grade's pin order file equal to the base revision's, line for line
     - ``pin-order-base``

Each of these checks has a deliberate bad case under ``tests/`` on which it was seen to fail, but the layer
comparison, whose self-test holds M3, which the change does use. Timing is flat, so
flat timing across a hierarchy does not apply: the block has no hardened partition.

Long runs
~~~~~~~~~

The sign-off takes at most twelve bench runs, 40 s together, and ``design.json`` holds twelve. The bench runs at
127,000 to 157,000 ``core_clk`` cycles a second on one core (the ``workload`` run and the two status runs below),
so 40 s cover about 5 million cycles. One wrap of ``EVENTS`` alone takes 65,536 lists at least 480 cycles apart,
or 31.5 million cycles. Runs that do not fit stand in ``tb/long_runs.txt`` and are run by ``make bench-long``.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and what it reaches
     - Cycles
     - Time
   * - ``status_truncated``
     - 65,546 events of 256 accepted tracks, each cut at its deadline by a late last track. ``EVENTS`` bits 15:0
       and the header's event number wrap, and ``EVENTS`` bits 31:16 saturate at 65,535.
     - 43.4 million
     - 333 to 342 s
   * - ``status_dropped``
     - 18,873 events of 256 accepted and 1,000 dropped tracks. ``DROPPED`` saturates at 16,777,215.
     - 23.7 million
     - 167 to 187 s

The ``test_mode`` run is short and stands in ``design.json`` with the other runs. It sends the vector run, cut
events, window changes, status reads, and core, APB and combined resets in traffic, with ``test_mode`` high and
``scan_en`` low, and checks every list against the model. With ``test_mode`` high it also checks the reset bypass
at the ports: ``trk_ready`` and
``vtx_valid`` are low after the first ``core_clk`` edge of a core reset, and ``apb_pready`` is low on the first
``apb_clk`` edge of an APB reset and high again on the first edge after it.

The status runs read ``EVENTS`` or ``DROPPED`` on every list within three of a boundary and at the end, and
compare each value with the lists seen. Each check was seen to fail on a copy of the RTL with the counter changed:
``DROPPED`` wrapping, the truncated count wrapping, ``EVENTS`` bits 15:0 saturating, and the event number
saturating. The figures are from two passes of the long runs on the frozen RTL, on a shared machine. For
release 1.1 ``make bench-long`` ran both runs again on the final base RTL and on the patched RTL of the ECO
revision (commit 567b7dc). All four passed with the same counts: 65,546 lists, all truncated, ``EVENTS`` read
``ffff000a`` at the end after 43,392,491 core edges (514 and 517 s), and ``DROPPED`` read ``00ffffff`` after 18,873
lists and 23,723,803 core edges (242 and 243 s).

Known gaps
~~~~~~~~~~

These were found by the bench's authors, by the mutant draw or by reasoning, and are not yet closed.

- Seven mutants of the sign-off's draw survive with the bench of 24be0d4 (run 27). None changes a port output under
  the interface's rules, for the reasons in the table below.
- The bench checks the dropped count of tracks after the 256th or after the deadline as a range, since the
  hand-off time is not seen at the ports. The reference model counts them exactly from the hand-off cycle, and the
  vector run checks that count bit-exactly for one event whose late tracks straddle its hand-off.
- The bench and the model predict a cut list from the lane's cycles of this document. At the ports these cycles
  are seen only through the lists of cut events (runs ``cut_then_short``, ``deadline`` and ``vectors``), so a fault
  that moves a cycle without changing any cut list of those runs goes unseen. A change to the lane's timing that
  the interface allows fails the bench until this document, the model and the bench follow it. One cut list,
  of a twelve-track hub event cut in cycle 1420 (the worked example above), is written by hand from this
  document's rule in ``tests/cases`` and compared bit for bit in the vector run, so the model's and the bench's
  copies of the rule are checked against a third. Other cut events rest on those two copies alone.
- The wrap of ``EVENTS`` and of the event number and the saturation of both status counters are reached only by
  the long runs, outside the sign-off. The header's ``dropped`` field cannot reach its saturation at 65,535,
  because drops are counted only up to the hand-off, by which at most about 1,530 tracks of an event have been
  transferred.
- The two-lane derivative's draw (run 17) leaves six survivors. Five are the kinds of the table below at other
  draw numbers (10, 31, 93, 94 and 96). The sixth, 102, inverts a constant bit in ``pvf_select``'s list clear
  for lane 0's ``entry_count``, so that a cleared entry keeps a count. An invalid entry's count is never read,
  since a valid entry takes its count from an offer or from a valid neighbour. Each of the six was run alone on
  the sign-off's mutated netlist in every bench run and in the first millisecond of both status runs, and no run
  caught it (run 20).
- The grade's ECO revision's draw (run 24) leaves the block's six survivors, 11, 31, 93, 96, 100 and 109, with
  the block's reasons. Each was run alone on the sign-off's mutated netlist in every bench run at 1.111 ns and the
  first millisecond of both status runs, and no run caught it.
- The bench's random runs draw from a generator that also advances on idle core edges, and power-up ends on
  ``apb_clk`` edges, so each period plays other random events. The 900 MHz grade's runs therefore judge events
  that the block's do not, and the reverse, which is how draw 101 escaped the grade's bench in release 1.2
  (run 18). The fixed case at the end of ``test=isolated`` now catches it at either period.
- The block's Liberty views are written by the layout tool's timing-model writer, which leaves out exceptions
  that end with ``-to``, so those views may be tighter than the block.
- The ECO stage's cone script finds the changed endpoints by random patterns only. Its cut is proved pair by pair
  since run 21, but an endpoint whose function changed only in states that the patterns miss would be left out of
  the change, and only the sign-off's equivalence checks of the ECO netlist would show it.
- The 32-bit memory derivative's draw (run 26) leaves five survivors, 10, 93, 96, 100 and 109, all of the block's
  kinds in the table below (10 inverts the clock of lane 0's first output word gate, as 11 does in the block). Each
  was run alone on the sign-off's mutated netlist in every bench run and the first millisecond of both status runs,
  and no run caught it.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Draw
     - Change
     - Why no port shows it
   * - 11
     - the clock of lane 0's header word gate in ``pvf_vtx_out`` inverted
     - The word takes the same header half a cycle earlier. The difference shows only for a core reset shorter
       than two clock periods, below the interface's minimum.
   * - 14
     - ``both_reset`` stuck at 0 in ``pvf_status_sync``'s capture, so the core captures on a request while both
       domains are in reset
     - The APB side copies the hold only for a request that it sent outside its own reset, and the core sees the
       APB reset end about 8 ``core_clk`` cycles before such a request arrives, so that request is captured as
       before and overwrites all three fields. A capture made in both resets is never copied.
   * - 31
     - ``scatter_word[6]`` of lane 1 in ``pvf_zsort`` stuck at 1
     - Bit 6 is an MVA bit, written to the sorted store and never read. Synthesis keeps the flop
       ``g_lane[1].u_lane.u_zsort.scatter_word[6]``, since it drives the store's ``wd_in[6]``, but bits 19:0 of
       every sorted store's ``rd_out`` have no load in the netlist.
   * - 93
     - ``slot_time`` of lane 0's buffer in ``pvf_vtx_out`` loaded on every hand-off word, not only the first
     - Every word of a hand-off carries the same stamp, because the lane's ``back_record`` moves only when its next
       event finishes or is cut, which the lane schedule puts after the hand-off (an assertion in
       ``pvf_lane_ctrl``). Synthesis keeps the redundant term: the D input of every ``slot_time`` flop depends on
       ``ho_valid`` and all four ``write_index`` bits (for bit 0 an OAI22 selected by their AND).
   * - 96, 100, 109
     - ``slot_sum_w`` (lane 0), ``slot_count`` (lane 0) and ``slot_sum_t`` (lane 2) in ``pvf_fit`` written in a
       cycle of reset, fit start or cut
     - The slot is closed in that cycle. A field is read only through a hit or a completion, which need an open
       slot, and the allocation that opens a slot writes every field. Synthesis keeps the clear term in the
       fields' D inputs.

All runs of the bench, the ``test_mode`` run and the first millisecond of both long status runs were repeated on
the sign-off's mutated netlist with each of the six other than 14 selected, and ``status_truncated`` in full
(65,546 cut events) with 96, 100 and 109. Draw 14 was run on a copy of the RTL with the mutation, in the twelve
bench runs and both long status runs in full. No run failed that passes without the mutation.

900 MHz speed grade
-------------------

Release 1.2 adds a faster grade of the base revision: the same block at a ``core_clk`` of 1.111 ns (900 MHz), in
the same outline, with the same pins and pin order, macros and spare cells, so that it drops into the same place
on the chip. It is built from the frozen RTL of the base revision (unchanged since 36a27f5), with the spare-cell
plan of the floorplan section. The 800 MHz base and ECO revisions of release 1.1 stay as they are. The grade is
signed off on ``signoff/pvf900.toml`` and built by ``make grade`` into ``build/pvf900``, with the settings of
``flow/pvf900.mk`` over those of the block.

Period and budgets
~~~~~~~~~~~~~~~~~~

The budgets keep their share of the period, so the outside logic on each interface keeps its share too.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz block
     - 900 MHz grade
     - Rule
   * - ``core_clk``, functional
     - 1.25 ns
     - 1.111 ns
     - the grade
   * - ``core_clk`` in scan shift, ``apb_clk`` in both modes
     - 10 ns
     - 10 ns
     - unchanged
   * - uncertainty, hold and setup
     - 8 ps, 30 ps
     - 8 ps, 30 ps
     - unchanged
   * - track input delay (``trk_valid``, ``trk_data``, ``trk_last``) and ``trk_ready`` output delay
     - 810 ps
     - 722 ps
     - 65% of the period
   * - vertex output delay (``vtx_valid``, ``vtx_data``, ``vtx_last``)
     - 560 ps
     - 500 ps
     - 45% of the period
   * - APB input and output delay
     - 4 ns
     - 4 ns
     - of ``apb_clk``, unchanged
   * - test ports in functional mode
     - 500 ps
     - 500 ps
     - at least 40% of the period (444 ps at the grade)
   * - bound on the crossings and the resets
     - 1.25 ns
     - 1.111 ns
     - one ``core_clk`` period
   * - static IR drop, each rail
     - 2%
     - 2%
     - with the macros at 2.25 mW (256x64) and 1.125 mW (64x64), their 800 MHz figures scaled to the clock

The constraints are one set by mode (``constraints/pvf_func.sdc`` and ``pvf_shift.sdc``). They read the period
and the two port budgets in ps from the grade's settings: ``CORE_PERIOD_PS``, ``TRACK_BUDGET_PS`` and
``VERTEX_BUDGET_PS`` of ``flow/settings.mk`` (1250, 810, 560) or of ``flow/pvf900.mk`` (1111, 722, 500) in the
flow, and the same names as each mode's ``vars`` in the sign-off configuration. The grade's design file is the
block's with the period of ``core_clk`` at 1.111 ns, and the bench takes it as ``+period_ns``. The bench itself
is the block's, unchanged. Cycles, throughput (one event per 480 cycles at most), the fixed latency of 1,536
cycles and the register map are those of the block, so an event takes 11% less time in the grade.

Timing gaps of the base revision at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path_groups`` read the routed base revision of run 11 with its own extraction, once with the block's
constraints and once with the grade's (``CORE_PERIOD_PS=1111``, 722 and 500 ps). The flow's extraction reads
setup 18 ps worse than the sign-off on that layout (+62.1 against +80.5 ps), so the gaps below are on the safe
side. Slack is the worst path of each group at SS in the functional mode, in ps; a negative figure at 1.111 ns
is the gap that the grade has to close.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst path (run 11 layout)
     - At 1.25 ns
     - At 1.111 ns
   * - find loop, read data to the next read address
     - lane 2 parent array ``rdata_out[21]`` to ``raddr_in[5]``
     - +209.0
     - +70.0
   * - find loop, read data to the union-find registers (the block's worst)
     - lane 0 parent array ``rdata_out[5]`` to ``u_unionfind.second_valid``
     - +62.1
     - -76.9
   * - accumulate loop
     - lane 0 ``slot_sum_t[2][0]`` to ``slot_sum_t[3][3]``
     - +189.2
     - +50.2
   * - track input port to its capture register
     - ``trk_data[39]`` to ``u_track_in.capture_data[39]``
     - +158.1
     - +107.1
   * - track capture to the lanes
     - ``u_track_in.in_first`` to lane 0 ``u_zsort.track_count[7]``
     - +209.7
     - +70.7
   * - ``trk_ready`` output
     - ``u_track_in.trk_ready`` to its port
     - +142.2
     - +91.2
   * - configuration snapshot into the edge unit
     - ``u_cfg_sync.zwin[0]`` to lane 0 ``u_edges.union_linked[6]``
     - +84.8
     - -54.2
   * - vertex output
     - ``u_vtx_out.vtx_data[25]`` to its port
     - +253.7
     - +174.7
   * - the fit's multiplier stages
     - lane 0 ``u_fit.weight[2]`` to ``u_fit.t_lower[20]``
     - +81.1
     - -57.9
   * - the dividers' remainder step
     - lane 2 ``u_divide.remainder_t[0]`` to ``remainder_t[17]``
     - +119.9
     - -19.1
   * - the divider's divisor into the remainder
     - lane 0 ``u_divide.divisor[0]`` to ``remainder_t[16]``
     - +87.1
     - -51.9
   * - APB to core crossing (bound one period)
     - ``u_apb_regs.zwin[2]`` to ``u_cfg_sync.zwin[2]``
     - +920.1
     - +781.1
   * - core to APB crossing
     - ``core_rst`` to ``u_apb_regs.u_core_in_reset_sync.meta``
     - +810.6
     - +671.6
   * - sorted store read data to ``weight``
     - lane 0 ``rd_out[31]`` to ``u_fit.weight[11]``
     - +905.9
     - +766.9

Hold does not depend on the period: the worst hold paths of run 11 are scan hops in the fit unit at +14.7 ps at
FF on the flow's extraction, and every macro input keeps 25 ps or more.

The gaps are 20 to 80 ps, 2 to 7% of the period, and every group that misses is a register-to-register path
inside a lane (the union-find compare behind the parent array, the multiplier stages, the divider's step, the
edge unit's window compare). None needs a change of the function's cycles. The track and vertex interfaces keep
70 ps or more, so no pin or port register moves. The test ports have no functional path, since ``scan_en`` and
``test_mode`` are held at 0 in that mode, and their 500 ps budget meets the limit's floor of 40% of the period
(444 ps).

The budgets are 88 ps (track) and 60 ps (vertex) shorter than the 800 MHz block's, and the logic outside the
block must meet them. At 1.111 ns, run 11's layout would leave +19.1 ps on the track input with the 800 MHz
block's 810 ps and +114.7 ps on the vertex output with its 560 ps. The integration notes give the grade's
budgets.

Plan
~~~~

Each gap is closed without a change to the RTL, in this order, and each step is judged before the next:

1. **Synthesis at the grade's period.** Synthesis reads the grade's constraints, so it sizes and structures the
   logic for 1.111 ns, with the block's script and the same cell flavours (RVT and LVT). The gaps above come
   from logic sized for 1.25 ns. A trial synthesis gave 58,124 cells and 8,517.3 um2, against 57,210 cells and
   8,422.6 um2 at 1.25 ns (1.1% more area). Placement has no timing repair of its own, so its figure is judged
   loosely: setup at SS, with scan, clock gates, OCV and uncertainty and ideal clocks, within 5% of the period
   (-55 ps) or the grade stops before the clock tree. The closure comes from the repairs of step 3, which in run
   11 took the block from +14.6 ps placed to +62.1 ps routed, and the run records give each group's placed and
   routed slack.
2. **Placement and macros.** The outline, the macro places and orientations, the halos, the pins and the pin
   order, the power grid and the placement density are the block's. No group needs a macro to move: the worst
   macro path, the parent array's read into the union-find registers, stays inside its lane's south channel. The
   spare cells go in after global placement by the block's plan, with the same 618 cells in the same groups.
3. **Sizing and buffering.** The flow's repairs after the clock tree and at global route are the block's, with
   the setup margin of 10 ps and the hold margin of 12 ps on the flow's extraction. Detailed routing starts only
   within 12 ps of setup at global route and with no overflow. The placed utilization may rise with the 1% more
   cell area, and the floorplan check holds it to the block's ceiling of 70%.
4. **Vt.** SLVT is a reserve for the last stage, not a means of closure. On the routed and filled layout, the
   routed repair stage (``flow/vt_repair.tcl``) swaps the cells of the worst path of each endpoint below the 10 ps
   setup margin to their SLVT twins, which have the same footprint and pins, so no wire changes, and places fill
   again. Only combinational data cells may take SLVT. Never: registers (their clock-to-output would move the hold
   of every path they start), clock gates and the clock tree (the tree stays LVT, so skew and insertion stay
   those of the block), hold buffers (there to be slow), spare cells and tie cells (the ECO plan maps onto RVT
   spares) and fill, taps and macros. A swap that takes a hold path under 12 ps, at SS or FF, is taken back. The
   stage fails on a setup miss, a hold miss under 12 ps or an SLVT share over 28%. The share counts standard
   cells, spares included, without fill, taps, decaps and macros, as the SLVT share check does. Synthesis does
   not read SLVT, and the layout reads SLVT timing only where SLVT cells stand, because the layout tool's port
   buffering and repair took SLVT cells in a trial although ``set_dont_use`` barred them (6.4% of the cells,
   run 13).
5. **Clock tree.** The block's tree: LVT buffers, clock wires estimated on M5, skew bounded at 30 ps, the macros'
   clock pins on leaf buffers of their own at register depth. In run 11 insertion at SS was 191 to 215 ps (mean
   201 ps, skew 23.5 ps) and the macros' clock pins arrived 11 to 34 ps after the registers' mean, which costs the
   parent array's read paths that much and gives it to the paths into the macros. The sign-off holds the port
   registers within 5% of the period of the mean arrival (62.5 ps at 1.25 ns, 55.6 ps at 1.111 ns), and the
   tree's own 30 ps bound keeps them well inside it. The macros' pins are not port registers and stand outside
   that bound. Their late arrival is part of the gaps above. Useful skew is not used. A change to the macros'
   leaves would be made in the clock tree stage, ahead of every repair, with its setup gain on the read paths
   and its hold cost on the read data into the registers given in the run record.
6. **Hold.** Unchanged from the block: the repair to 12 ps at SS and FF in both modes, the 13 ps hold
   uncertainty on the macros' clock pins in the flow, and at least 10 ps at sign-off, which times hold at SS and
   FF.
7. **Misses.** Until the grade passes, each miss stands in ``signoff/pending`` with its figure. If a path
   cannot close on the frozen RTL, a run record gives the path and why placement, sizing, Vt and skew could not
   close it. After three different, well-founded attempts (each a change of setting or script with its own
   cause) the miss stays listed with its best figure and cause, the release goes on from the best routed
   database without an RTL change, and the README says that the grade is not signed off.

Release 1.5 gives the grade an ECO revision, made in metal from these spares with the block's patch
(late change section, "The grade's change").

Power and IR drop
~~~~~~~~~~~~~~~~~

Before layout, the grade's power on the workload is estimated from run 11's layout, read by the sign-off
command's power check at its typical corner, which the IR drop check also takes. The workload is the same number
of cycles, so its switching and internal power scale with the clock, by 1.125, and leakage does not. At 800 MHz
the block draws 63.1 mW, of which 1.6 mW is leakage, nearly all of it in the macros (1.55 mW). The macros draw
54.8 mW in all, their Liberty power and the specification's 2.0 and 1.0 mW a macro, which the command adds. At
900 MHz that gives 61.5 x 1.125 + 1.6, about 70.8 mW, 61.5 mW of it the macros at the scaled 2.25 and 1.125 mW.
Static IR drop scales with the current, from 1.596% on each rail to about 1.79%, under the 2% limit with 0.2
points to spare.

At the typical corner an SLVT inverter (``INVx1``) leaks 5.1 nW, ten times its LVT twin and a hundred times its
RVT twin. Even 5% of the cells in SLVT (about 3,400) would add only some 0.03 mW, and the 28% that the share
allows some 0.2 mW. If the drop reached 2%, the grid would need more M5 to M7 straps, as the M8 and M9 mesh is
already at the widest straps that the layers allow. The bumps are the chip's and stay.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

The grade passes the sign-off command on ``signoff/pvf900.toml`` and every own check on its build: the four-state
reset check on the RTL and the routed netlist, scan shift through every chain, the SLVT share, the pin order
(equal to the base revision's file), the clock report, and the floorplan and spare-cell check. The figures and
the before-and-after comparison with run 11 are in the grade's run records.

Two-lane derivative
-------------------

The two-lane derivative is the same finder for lower-rate use, with two lanes instead of three and eight SRAM
macros. It takes one event every 720 cycles, in a die of its own of about two thirds of the block's area. The
level is ``pvf2lane``, built by ``make derivative`` into ``build/pvf2lane`` with ``flow/pvf2lane.mk`` over the
settings of the block, and signed off on ``signoff/pvf2lane.toml``. Its locked limits keep the clocks, port
budgets, macro power, drop limit and layers of the 800 MHz block.

The RTL is the frozen base revision (unchanged since 36a27f5) with ``NUM_LANES`` at 2. ``pvf_top`` takes the
default of ``NUM_LANES`` from the define ``PVF_NUM_LANES`` (3 when absent), which the derivative's design file
sets to 2, and nothing else in the RTL changes. ``make derivative`` writes that file, ``build/pvf2lane/design.json``,
from ``design.json``. The three-lane block is unchanged by this. Its synthesized netlist and its final DEF, rebuilt
with the flow scripts that now follow the lane count, are byte for byte those of release 1.2. Figures below are
marked as estimates made before layout or as measured on the trial synthesis and layout of run 16.

Function and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The function, the register map, the word formats and the cycles of a lane are those of the base revision.

- The one-hot ``lane_next`` of ``pvf_track_in`` rotates over two bits, so event ``k`` goes to lane ``k mod 2``.
- Starts are at least 1440 / ``NUM_LANES`` = 720 cycles apart (``START_GAP``, whose counter grows to 10 bits),
  so the derivative takes 1.11 MHz of events at 800 MHz against 1.67 MHz for the block.
- Each lane still gets at most one event every 1440 cycles, so the lane schedule, the deadline at cycle 1420, the
  hand-off by cycle 1509 and the slot at cycle 1536 do not change. The output unit has two result buffers.
- The header's ``lane`` field (bits 47:46) holds 0 or 1. The ``event`` number counts every event, so ``lane`` is
  the event number modulo 2. ``EVENTS`` and ``DROPPED`` count the lists of both lanes.

Floorplan
~~~~~~~~~

The trial synthesis gives 38,324 cells and 5,690.1 um2 (67.5% of the block's 8,425.6 um2) with 8,684 flops, well
inside the 70,000 cells of the locked limits. Each lane holds three ``fakeram_256x64`` (raw store, sorted store,
accumulator) and one ``fakeregfile_64x64`` parent array, 2,340.8 um2. By the rule of the block, cells and macros
fill 52% of a 1.6:1 core, 19,945.6 um2, and each side is rounded to the nearest whole step of 2.16 um. The width
of 178.6 um becomes 179.28 um (83 steps) and the height of 111.7 um becomes 112.32 um (52 steps), 51.5% full. We
keep the block's rounding rather than pick the pair of steps nearest 52% (82 by 52 steps gives 52.1% at 1.58:1),
and the floorplan check allows 2 points either side of 52%. The settings freeze that cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Derivative (trial floorplan, run 16)
   * - core
     - 218.16 x 136.08 um, 29,687 um2
     - 179.28 x 112.32 um, 20,137 um2
   * - die, with a 4.32 um margin
     - 226.80 x 144.72 um, 32,823 um2
     - 187.92 x 120.96 um, 22,731 um2 (goal 22,000 to 23,600 um2)
   * - lane slice, lane 0 to the west
     - 72.72 um
     - 89.64 um
   * - north and south channels
     - 39.28 and 47.64 um
     - 56.20 and 64.56 um
   * - centre band between the macro rows
     - 52.08 um
     - 28.32 um, as the core is 23.76 um lower
   * - macro halo
     - 2.16 um in x, 1.08 um in y
     - 2.16 um in x, 1.08 um in y

Each slice keeps the macro roles and orientations of the block. The north macros stand at y = 74.640 um and the
south ones at y = 4.320 um, at these x positions (lower-left corners):

.. list-table::
   :header-rows: 1

   * - Lane
     - Raw store and parent array, MY
     - Sorted store and accumulator, R0
   * - 0
     - 4.320 um
     - 77.166 um
   * - 1
     - 93.960 um
     - 166.860 um

Where the slices meet (x = 93.96 um), the full-height M4 obstructions of lane 0's east macros face those of
lane 1's west macros. Snapping alone would leave 0.020 um between them, so lane 0's east macros stand one site
(0.054 um) further west for the 0.072 um wide-metal spacing, by the rule that also moves lane 0 of the block.
Lane 0's channels are therefore 0.074 um narrower than the table gives (56.13 and 64.49 um). Lane 1's east
macros end 0.020 um inside the core edge, so its channels are 56.18 and 64.54 um.

The 236 pins keep their edges, with the track pins west and the vertex pins east in the centre band less the halo
(47.40 to 73.56 um). Lane 0's south channel takes the 83 APB pins, ``apb_clk`` and ``apb_rst_n`` included.
Lane 1's takes ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode`` and the 16 scan data pins, which the
block spreads over lanes 1 and 2. The derivative writes a separate pin order file
(``build/pvf2lane/views/pvf_top.pins``, from ``make pin_order``), a hand-off view.

Clock tree, hold, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree settings are those of the block. With 8,593 ``core_clk`` sinks against 12,672 we expected a shallower
tree, an insertion below the block's 200.6 ps mean at SS and skew within the tree builder's 30 ps bound
(``CTS_MAX_SKEW``). Sign-off holds the port registers to 5% of the period of the mean arrival, 62.5 ps. The routed trial is 4
to 5 buffers deep (block 5 to 6), with a mean of 185.9 ps at SS (181.0 to 192.5 ps, skew 11.6 ps) and 108.5 ps
at FF (skew 13.5 ps). The port registers stay within 6.0 ps of the mean, and the macros' clock pins arrive 11 to
34 ps after it, as in the block.

Hold is repaired to 12 ps as in the block, with 13 ps of hold uncertainty on the macros' clock pins in the
flow. At two thirds of the macro input pins we expected about 2,700 hold buffers (4,053 in release 1.2), and the
routed trial has 2,679. It keeps +13.9 ps of hold at FF on the flow's extraction, and at sign-off +37.2 ps at SS
and +13.8 ps at FF. Setup
at SS is +82.3 ps placed (block +14.6 ps) and +68.3 ps routed (+80.2 ps at sign-off), on the path that is also
worst in the block, the parent array's read data into ``u_unionfind``. The scan ports are unchanged, so there
are eight chains, seven on ``core_clk`` and one on ``apb_clk``. The trial stitched core chains of 1,227 or 1,228
flops (about 1,800 in the block) and an APB chain of 101.

The spare groups follow the lane count, each with the mix and placement rule of the spare cells section. The
36 by 34 um spread grid leaves 10 points clear of the macros, and the floorplan check's minimum is a setting
(12 for the block, 8 here). The trial placement made 468 cells in 16 groups, ties included (block 618 in 22).

.. list-table::
   :header-rows: 1

   * - Group, cells each
     - Block
     - Derivative
   * - lane, 115
     - 3
     - 2
   * - spread point, 7
     - 15
     - 10
   * - APB registers (61), configuration synchronizer (31), vertex output west and east (38)
     - 1 each
     - 1 each

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is that of the block, with the M8 and M9 mesh of ``flow/power_grid.tcl``: 2 um straps, four of each net
in every 50 um. The bumps are the chip's, one of each rail every 50 um in x and y, at the block's origins. VDD
bumps stand at x = 16.82, 66.82, 116.82 and 166.82 um and y = 10, 60 and 110 um. VSS bumps stand 6.25 um to the
west and 25 um above them, at x = 10.57, 60.57, 110.57 and 160.57 um and y = 35 and 85 um, since a third VSS row
(135 um) would need a die 143 um high. That is 12 VDD bumps (96 feed points on the M9 straps) and 8 VSS bumps
(72), against 15 of each in the block. Every pad of 16 um lies inside the die.

Each lane works at the same duty at either lane count and the shared units see two thirds of the event rate, so
we estimated two thirds of the block's power, about 42 mW. Scaled by the current a bump, VSS would drop 2.0%, at
the limit. That is an upper bound, because the worst drop of both rails has always been inside a parent array,
set by its M5 straps and its current. The derivative keeps both, under the same grid and within about 25 um of a
bump of each rail, so we estimated about 1.6% on each rail, a little more on VSS for its fewer bumps. On the routed
trial both rails are worst at lane 1's parent array (98.14, 18.24).

.. list-table:: Power on the workload and static drop (trial figures from the sign-off command)
   :header-rows: 1

   * - Figure
     - Block, run 11
     - Estimate
     - Trial, run 16
   * - power on the workload, typical corner (macros)
     - 63.1 mW (54.8)
     - 42 mW (36.5)
     - 42.38 mW (36.57)
   * - static drop, VDD and VSS
     - 1.596% each
     - 1.6%, VSS at most 2.0%
     - 1.628 and 1.650%

The macro power is what the sign-off command's power check gives, which is the macros' Liberty power with the
specification's 2.0 mW for each ``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_64x64`` added, 14.0 mW of
the 36.57 mW here and 21.0 of the block's 54.8 mW. The drop is computed from those powers, so it rests on more than
the specified macro power alone, as the block's does.

Checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative must pass the sign-off command on ``signoff/pvf2lane.toml``, with its bench goals of at most 720
cycles between event starts, a latency of exactly 1,536 cycles and no truncated event on the workload, and, with
``VARIANT=pvf2lane``, the four-state reset check on the RTL and the routed netlist, scan shift through each chain
of the routed database, the SLVT share (expected to be zero, as the derivative reads RVT and LVT alone), the pin
order, the clock report, and the floorplan and spare-cell check. ``make signoff`` builds the derivative from a
clean checkout after the block's levels and runs all of these. CI runs the derivative's bench, its flow through
placement with the floorplan check, and the sign-off command's early pass on its placed DEF. CI's equivalence
proof of the placed netlist stays the block's, and the derivative's netlists are proved by the sign-off
command's equivalence and RTL checks.

``make derivative`` writes the hand-off views under ``build/pvf2lane/views`` as for the block: GDS, abstract LEF,
Liberty at the slow and fast corners (each written in a session of its own), the routed netlist, SPEF at each
corner, the SDC of each mode and the pin order file. Release 1.4 gives the derivative an ECO revision, made in metal
from its spares (late change section).

On the trial the floorplan check (all seven items, at placement) and the pin order check passed. The other own
checks and the bench goals are in the derivative's sign-off record (run 17). The sign-off command ran its logic, timing, layout, deck and
project groups on the routed trial. Every check there that applies and needs neither the bench nor the record
passed, all 36 slack items and the die area goal included. Power and drop could not run, because the bench was still
three-lane and expected ``trk_ready`` 480 cycles after a start, so the workload failed on the two-lane netlist.
The power table is from a separate run of those two checks with the bench at two lanes.

The testbench, its scoreboard and the reference model take the lane count from the same define as the RTL, so
admission, the lane of each event and the interval goal follow it. The vector run compares each list bit for
bit with the model's vectors for that lane count (``tests/cases/vectors_2lane_tracks.hex`` and
``vectors_2lane_expect.hex`` at two lanes). The hand-written hub cut list plays on lane 0 after a core reset, so
it holds at both counts. The block is still signed off at three lanes on ``design.json``.

32-bit memory derivative
------------------------

The 32-bit memory derivative is the block with each 256x64 single-port store made of two of the kit's
``fakeram7_256x32`` macros, since the kit's ``fakeram7`` family has no 256x64 single-port macro. It keeps the
block's function, clocks, modes, port budgets, corners, layers, outline, pin places and pin order, so a chip can
take it without a change to its own floorplan. The level is ``pvf32``, built by ``make memory-derivative`` into
``build/pvf32`` with ``flow/pvf32.mk`` over the block's settings, and signed off on ``signoff/pvf32.toml``. Its
locked limits are the block's, with 1.0 mW for each ``fakeram7_256x32`` and 1.0 mW for each parent array. Figures
below are marked as estimates made before layout, or as taken from the trial synthesis and floorplan.

Stores and RTL
~~~~~~~~~~~~~~

In each lane the raw store, the sorted store and the accumulator are each two ``fakeram7_256x32``, and the parent
array stays one ``fakeregfile_64x64``: 18 and 3, 21 macros. Half ``u_lo`` holds bits 31:0 and half ``u_hi`` bits
63:32. Both take the one clock, enable, write enable and address, so a store reads and writes a whole word in the
cycles of the 256x64 macro, with read data in the next cycle. The store wrapper ``pvf_sram_sp256x64`` has a second
implementation, ``rtl/pvf_sram_sp256x64_pair.sv``, with the same module name and ports, built from two
``pvf_sram_sp256x32`` (``rtl/pvf_sram_sp256x32.sv``), each holding one macro as ``u_ram``. The level's design file,
``build/pvf32/design.json``, which ``make memory-derivative`` writes from ``design.json``, lists these two files in
place of ``rtl/pvf_sram_sp256x64.sv`` and names the level's macros. Nothing else in the RTL differs, and the block's
files stay as they are. Each macro keeps a path ending in ``u_ram`` (``g_lane[0].u_lane.u_accum.u_lo.u_ram``), so
the flow's patterns for macro clock pins find all 21.

The ``fakeram7_256x32`` has the Liberty of the ``fakeram_256x64`` but for the width: 218 ps from clock to read data,
50 ps of setup and of hold on every input, 25 fF on the clock pin and one typical view, which takes the same 10%
derate in the constraints. Its area, 8.36 by 42.00 um, is half that of the 16.72 by 42.00 um macro. The testbench's
model, ``tb/models/fakeram7_256x32.v``, is written from its LEF pin list and Liberty like the others.

The trial synthesis gives 57,209 cells, 8,427.1 um2 and 12,761 flops with 21 macros (block: 57,222 cells,
8,425.6 um2, the same flops, 12 macros).

Data flow
~~~~~~~~~

Each store's users are the block's, and all sit in the lane's slice:

.. list-table::
   :header-rows: 1

   * - Store
     - Written from
     - Read into
     - Worst setup at SS, in, out (block)
     - Worst hold at FF, in (block)
   * - raw store
     - the track bus (``u_track_in.in_data``), address and enables from the lane's front end
     - ``u_zsort.scatter_word``
     - +295.0, +909.5 ps
     - +25.5 ps, ``wd_in[25]`` from the track bus
   * - sorted store
     - ``u_zsort.scatter_word``
     - ``u_edges``, ``u_fit.weight``
     - +237.6, +905.9 ps
     - +30.8 ps
   * - accumulator
     - ``u_fit.complete_w``, ``complete_z``, ``complete_t``
     - ``u_divide`` operands
     - +365.6, +868.5 ps
     - +30.2 ps

The block's figures are ``make path_groups`` on release 1.5's base layout, with the groups for the stores added to
it for this level. Every path into or out of a store has more than 230 ps of setup, so the split costs no setup that
matters. The thinnest paths are hold at the stores' inputs, which the flow repairs.

Loops through a memory
~~~~~~~~~~~~~~~~~~~~~~

Only one path runs from a memory's read data back to the same memory in one cycle: the find loop, from the parent
array's read data through ``u_unionfind``'s compare and select to its read address. The parent array is not split
and keeps the block's place and orientation, and the find logic is placed by the same flow in the same channel, so
the loop's wire and budget are the block's: its worst setup at SS is +209.0 ps on release 1.5's base layout
(lane 2). The block's worst setup path in run 11, +80.5 ps, also started at the parent array's read data, into
``u_unionfind.second_valid``, and the split does not touch it. On the routed trial the find loop keeps +197.9 ps
(run 26).

The accumulator has no read-modify-write. The fit adds each track into registers (``u_fit.slot_sum_*``, the
accumulate loop of the block's reports, +189.2 ps) and writes a component's sums once, when it is complete, at the
component's root. The readback reads the winners after the event's fit has ended (the lane's checks assert that a
write and a read never meet). No path goes from the accumulator's read data to its inputs, so splitting the word
lengthens no loop. What the split changes is the reach of each half: the write data and read data of ``u_lo`` cross
the gap and the near half, about 9.5 um more than in the block, against 365 and 868 ps of setup.

Placement of the halves
~~~~~~~~~~~~~~~~~~~~~~~

A ``fakeram7_256x32`` has its 75 signal pins on one long edge, on M4 (read data from the bottom at a 0.528 um
pitch, then write data, address, write enable, enable and clock at the top), and obstructs M1 to M4 over its whole
area. A 256x64 store has 139 signal pins on its edge. Two halves side by side can't both touch the channel with
their pin edge, and one above the other they would take 84 of the core's 136 um height. So the halves of a store
stand side by side in the orientation of the block's macro, with their pin edges towards the slice's logic:

- ``u_lo``, the far half, stands where the 256x64 macro's outer edge stood, by the block's rule: against the
  slice's west side, or against its east side, moved a site further in where the next slice's macro would stand
  closer than the wide-metal spacing.
- ``u_hi``, the near half, stands ``MACRO_PAIR_GAP`` (1.08 um) further into the slice, rounded out to a site:
  1.09 um.
- ``u_lo``'s pins face the gap. Each leaves on M4 into the gap and rises there to M6, which crosses ``u_hi`` east
  or west (M5 and M7 run north and south in this kit).

The gap is set by the pins that the block fixes. With the first plan's 4.32 um (two halos), the accumulator's near
half covered ten APB pins of lane 0 (x = 55.93 to 58.09 um) and ``scan_in[4]`` to ``scan_in[7]`` of lane 2 (201.61 to
203.53 um), which the chip expects in the south channels (design review, P3), and the north channels were 30.5 um,
under the 36 um that a lane spare group needs (P6). With 1.09 um the accumulators' near halves start at 59.13 and
204.66 um.

``u_hi`` carries ``z0`` and ``time`` of the track word, and ``u_lo`` ``pt`` and the quality fields, so the fit's
weight (``pt``, bits 31:20) comes from ``u_lo``. Every path to or from either half has over 230 ps of setup, so one
rule serves all nine stores.

The macros stand on the north edge at y = 98.400 um and on the south edge at y = 4.320 um (floorplan log):

.. list-table:: Lower-left corners in um; west stores MY with pins east, east stores R0 with pins west
   :header-rows: 1

   * - Lane
     - Raw store ``u_lo``, ``u_hi``
     - Sorted store and accumulator ``u_hi``, ``u_lo``
     - Parent array
   * - 0
     - 4.320, 13.770
     - 59.130, 68.580
     - 4.320
   * - 1
     - 77.058, 86.508
     - 131.868, 141.318
     - 77.058
   * - 2
     - 149.796, 159.246
     - 204.660, 214.110
     - 149.796

Lane 0's and lane 1's east ``u_lo`` stand one site west of their snapped place, 0.118 um from the next slice's
macro, so that the full-height M4 obstructions keep the 0.072 um wide-metal spacing. In the block only lane 0's
east macros needed the site, as the half's width, like the whole macro's, is not a whole number of sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Derivative
   * - core and die
     - 218.16 x 136.08 um in 226.80 x 144.72 um
     - the same
   * - macro area
     - 7,022.4 um2, 12 macros
     - 7,022.4 um2, 21 macros
   * - north channel, between the near edges of the track stores
     - 39.22 um
     - 37.00 to 37.05 um
   * - south channel, between the parent array and the accumulator
     - 47.58 um
     - 46.45 to 46.50 um
   * - centre band
     - 52.08 um
     - 52.08 um
   * - gap between the halves of a store
     - none
     - 1.09 um, inside both halos, no rows
   * - signal pins on each channel's store edges
     - north 278, south 139 and the parent array's 208
     - north 150 facing it and 150 through the gaps; south 75 and 75, and the parent array's 208

Each store with its halos grows by the gap, 1.09 by 44.16 um, so the placeable area falls by about 430 um2 from
about 20,200 um2, for about 10,200 um2 of cells after repair (estimate).

Tracks in the channels and gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A gap of 1.09 um holds 22 M5 tracks at 0.048 um. The macro grid stops at the macro outlines, so no strap of it
  stands in a gap. ``u_lo``'s pins lie 0.528 um, eleven M4 tracks, apart, so each needs a via stack in the gap, not
  a track of its own, and the stacks can share a few M5 tracks. The stub keeps 0.072 um from ``u_hi``'s M4
  obstruction.
- Over ``u_hi``, 42 um of M6 at 0.064 um gives 656 tracks, of which the macro grid's M6 straps (a pair every
  2.16 um, 0.288 um wide each) take 38% with their spacing, leaving about 409 for ``u_lo``'s 75 nets.
- A north channel of 37.0 um holds about 770 M5 and 580 M7 tracks north and south before straps, for the 300
  store pins that meet it (278 in 39.2 um in the block), and the centre band above it is unchanged. Each lane's
  share of the track bus, 64 wires from ``u_track_in`` through the centre band, now ends at two edges: the upper
  32 bits at ``u_hi``'s east edge, 1.09 um further east than the block's pins, the lower 32 through the gap.
- The spare groups are placed as in the block: each lane's group between its sorted store's read data bits 20 to
  31 (now on ``u_lo``, 9.45 um further from the channel) and ``u_fit.weight``, 8 um clear of every macro, which
  takes 36 um of a channel. The spread points need only clear the halos. The reviewer counted 15 of them on the
  first floorplan, as in the block, against the check's minimum of 12.

We judge the floorplan at placement and global route: congestion at the gaps and at the near halves' pin edges, and
the worst paths of each store's group.

Clock tree, hold and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree takes 21 macro clock pins of 25 fF each, against 12, every macro on a leaf buffer of its own at the
registers' depth as in the block. The registers are the block's, so the tree is the block's with nine more macro
leaves, and we expect its insertion and skew within a few ps of the block's. ``u_lo``'s clock pin faces the gap,
so its leaf buffer stands beyond ``u_hi`` and its clock arrives a few ps after ``u_hi``'s.

The macros have 1,182 inputs with a 50 ps hold check in their Liberty at every corner, against 1,092 in the block:
each of the nine stores has its address, enable and write enable twice (ten pins more). Those nets each drive two
pins 9.45 um apart, the far one through the gap, so the hold repair can pad them before the fork or per pin. The
gaps have no rows, so ``u_lo``'s hold buffers stand beyond ``u_hi``, at least 10 um from its pins. The routed block
has 4,053 hold buffers, many of them on scan hops (run 11). We expect at most about 4,500 (the block's and five for
each new pin), and fewer where a buffer before the fork serves both halves, since ``u_lo``'s inputs also gain
wire. The
scan chains are the block's: the same 12,761 flops, seven chains on ``core_clk`` and one on ``apb_clk``, stitched
by place.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the block's. Its macro grid doubles the M5 and M6 straps over each of the 21 macro outlines, and stops
at them. Where a strap of the 1.08 um pitch falls on a half depends on its place, so four halves get six M5 pairs
and the others eight, and twelve halves lie under a single core M7 strap of one net. The bumps, outline and mesh are
the block's, so the level reads the block's feed points, and ``make VARIANT=pvf32 power_sources``, which writes them
from this level's routed layout, must leave that file unchanged.

The specified macro power is the same, 18 x 1.0 + 3 x 1.0 = 21 mW. The locked 1.0 mW for a half keeps each store
at the block's 2.0 mW. That is our reading, since the Liberty gives a half the clock power of a whole macro (design
review, P12). The sign-off command's power adds each macro's
Liberty power to that, and the ``fakeram7_256x32`` has the 256x64's clock energy for half the bits (1.345 in the
Liberty's energy units on each clock edge). In the block the macros' Liberty power was 33.8 of 54.8 mW. With 18
store macros in place of 9 we expect about 53 mW of it, and about 83 mW on the workload in all against 63.1 mW
(estimate). Scaled by the total current, the block's static drop of 1.60% would become about 2.1%, over the 2%
limit. The worst drop has so far always been inside a parent array, set by its own current through its M5 straps,
and that current does not change. The new current is in the store halves. So we expect between 1.6% and 2.1%, and measure it on the routed trial.
Should it exceed 2%, the grid over the store halves is strengthened first, by a setting of this level with the
block's value as its default. The routed trial drew 83.8 mW with a drop of 1.71% on VDD and 1.75% on VSS, worst at the
parent arrays, so the grid stays the block's. With 2.0 mW for each half it drew 101.8 mW, and the drop was 1.87%
(run 26).

Spares and a later ECO
~~~~~~~~~~~~~~~~~~~~~~

The spare groups, mix and spread rule are the block's (spare cells section), so a metal-only ECO revision can
follow as for the other levels. This release has none.

Checks of the memory derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level must pass the sign-off command on ``signoff/pvf32.toml`` with the block's bench goals, and, with
``VARIANT=pvf32``, the four-state reset check on the RTL and the routed netlist, scan shift through each chain of the
routed database, the SLVT share, the pin order and its comparison with the block's (``make pin-order-base``, whose
self-test fails on two swapped pins), the clock report, and the floorplan and spare-cell check. The floorplan
check holds each half to its role, edge, orientation and side, and ``u_hi`` to ``MACRO_PAIR_GAP`` from ``u_lo``;
its self-test (``make VARIANT=pvf32 pair-gap-selftest``) moves one near half 2.16 um away and must fail.
``make signoff`` builds the level after the block's levels, and CI runs its bench, placement, floorplan check and
the sign-off command's early pass on its placed DEF. The routed trial passed all of these (run 26).

RTL freeze
----------

The RTL was frozen at commit 1ddcb06, with ``NUM_LANES`` at 3. Synthesis then gave 57,118 cells and 8,422.6 um2,
and the routed block has 63,551 cells. The outline of the floorplan section follows from that area and is fixed
in the flow's settings. A later change to the RTL needs a reason from a report, a review or a failing test, given
in its commit.

One change followed. The ``test_mode`` run failed on the frozen RTL, because the output buffer's words relied on
their clock gates alone and ``test_mode`` held the gates open. The gates' test enable is now ``scan_en``. The
outline stays as frozen. Synthesis now gives 57,210 cells and the routed block has 63,348 (run 09).

Late change
-----------

The weight-saturation change caps the weight of a track above 100 GeV at 100 GeV in all three sums (``sum_w``,
``sum_z`` and ``sum_t``). It is enabled by ``CTRL`` bit 0, which resets to 1 and which the base revision leaves
reserved. Commissioning silicon ships without the change, so both revisions are delivered: the base revision as
frozen, and the ECO revision made from its routed database by a script. The RTL, model, testbench and document
changes stand as a patch in ``eco/``, which make applies to a copy of the checkout.

Function
~~~~~~~~

A weight of 400 is 100 GeV (``w = pt[15:4]`` in units of 0.25 GeV). With the enable set, the fit uses
``min(w, 400)`` for every track of the event, in ``sum_w`` and in both products. A track of ``pt`` 6401 to 6415
already has ``w = 400``, so "above 100 GeV" and ``w > 400`` agree. With the enable clear the block behaves exactly
as the base revision. The quality cuts, the edges and everything else that reads ``pt`` are unchanged.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Addition
     - Clock
   * - ``pvf_apb_regs``
     - ``saturate_enable``, ``CTRL`` bit 0, reset to 1 by the APB reset, written like ``ZWIN`` and read back
     - ``apb_clk``
   * - ``pvf_cfg_sync``
     - ``saturate_enable``, loaded with ``zwin`` and ``twin`` from the same snapshot
     - ``core_clk``
   * - ``pvf_fit``, each lane
     - ``saturate``, loaded from the snapshot when the lane's fit starts, and a compare with 400 and a multiplexer
       on the input of the ``weight`` register
     - ``core_clk``

The compare and multiplexer sit between the sorted store's read data and the ``weight`` register, ahead of the
two-stage multipliers, so the multiplier stages and the accumulate loop keep their timing and their placement.
The path from the sorted store's read data to ``weight`` gains about two gate levels. At sign-off of the base
revision (run 08) that path has hundreds of picoseconds of slack, while ``weight`` to the first product stage is
among the block's worst paths, which is why the cap goes ahead of the register and not after it.

The enable travels in the existing configuration snapshot. A write to ``CTRL`` already flips the snapshot toggle
in the base revision, so the handshake is unchanged: the core loads ``saturate_enable`` together with the windows
on each toggle change, and sets it to 1 with the windows while it sees both resets. Each lane takes the snapshot's value into ``saturate`` in the
cycle its fit starts, so all tracks of an event are weighted with one value. The rule for software is the one for
the windows: an event whose first track arrives at least 8 ``core_clk`` cycles after the write's completing edge
plus 2 ``apb_clk`` cycles uses the new value, and an earlier event uses either value for all of its tracks.

``saturate`` has no reset. It is loaded before its first use in every event, and a core reset that cuts an event
also cuts its fit, so no stale value reaches a result.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Effect on the enable
   * - core reset alone
     - The APB copy keeps its value and so does the core's, and the next fit of each lane takes it. With the
       enable cleared before the reset, the next event runs unsaturated.
   * - APB reset alone
     - The APB copy returns to 1 after the reset, with a toggle flip, and the core loads 1. Events whose first
       track arrives after that snapshot is taken are saturated. A fit already running keeps its value.
   * - both resets, overlapping
     - The core sets its copy to 1 while it sees both resets, and loads 1 again on the toggle that follows the APB
       reset, so the first event after the resets is saturated. The resets overlap when ``apb_rst_n`` falls at
       least 40 ns before ``core_rst_n`` rises. With less overlap the first event after the resets uses either
       value.

Test
~~~~

The five new registers are spare flops of the base revision: ``saturate`` of each lane a flop of its lane's group,
and the two copies of the enable flops of the APB and synchronizer groups. Each is already on an ungated leaf of
its clock and in a chain (the APB group's in the ``apb_clk`` chain), so the change leaves the clock tree and the
chains as they are. In shift mode they behave like every other chain element. In release 1.0 the five flops were
new cells, hung on existing leaves and joined to the chains next to a neighbour.

Implementation
~~~~~~~~~~~~~~

In release 1.0 the ECO script started from the base revision's routed database. It synthesizes the patched RTL with
the base revision's script, copies the fan-in cones of the changed and new registers and of the changed outputs (the
``CTRL`` read path ends at ``apb_prdata[0]`` without a register) into the database, places the new cells beside each
lane's fit unit and sorted store, joins the new flops to clock leaves and scan chains, routes the changed nets
incrementally, repairs only what the change broke and fills again. Macros, the clock tree and the base placement are
frozen. At most 400 cells may be added or moved. About 120 cells are expected: 12 multiplexer gates and a compare of
about 10 gates in each lane, five flops with their load multiplexers, the ``CTRL`` read path, and buffers for the
enable's nets to the three lanes. The stage added 118 cells (112 copied gates, the five flops and one buffer), moved
and resized none, and removed the four gates of the old ``CTRL`` read path (run 10).

Release 1.1 makes the change in metal alone, from the spares of the base revision (floorplan section). The stage
synthesizes the same cones again onto the spare types only, gives each gate the nearest free spare of its type and
each new flop a spare flop of its clock in its unit's group, rewires their inputs and outputs, and routes only the
nets whose pins changed. No cell is added, moved, resized or removed: a driver that the change displaces stays in
place with an open output. On the late change that is the last gate of the old ``CTRL`` read path, and the three
gates before it, which release 1.0 removed, stay and drive only that gate. Fill stays as it is. The supply layers M8
and M9, the via layer between them and V7 below them are held, and the run record counts the shapes that changed on
every other layer. If the change does not fit the spares, the spare plan of the base revision changes, never the
rule. On the late change the cut left 76 of the 112 cone gates, the mapping made 93 spare gates of them, and the
five registers took spare flops (run 12).

The figures before and after the change come from the same timing script run on both databases. The compare
``w > 400`` could be written ``w >= 400`` with the same result, since a weight of 400 is replaced by 400, so a
mutant that makes that change cannot be caught by any test.

Fewer masks and the derivative's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 makes the change again on both products with one improved stage: on the block from the base revision's
final DEF (``pvf-eco``), and on the two-lane derivative from its own (``pvf2lane-eco``, ``make derivative-eco`` into
``build/pvf2lane_eco``). The base revision, the grade and the derivative's base are not rebuilt differently, so
their final DEFs stay those of release 1.3. The patch in ``eco/`` is the same for both products. At two lanes it
gives the same function in each lane, and the bench runs at two lanes with the saturation cases.

We want each ECO revision to give away at most 10 ps of setup at SS against its base (block +80.5 ps, derivative
+80.2 ps), to reroute no net whose pins do not change, and to leave as many upper masks as possible shared with the
base revision.

Cells at two lanes
^^^^^^^^^^^^^^^^^^

A trial synthesis of the patched RTL at two lanes, compared with the derivative's base netlist by the cone script,
gives the figures below. With one lane less the change takes 28 spare gates and one flop fewer than the block.

.. list-table:: The change against the spares
   :header-rows: 1

   * - Figure
     - Block (run 12)
     - Derivative (trial)
   * - endpoints changed, new registers
     - 37, 5
     - 25, 4
   * - cone gates after the cut, cut nets
     - 76, 13
     - 54, 14
   * - spare gates after mapping
     - 93 (AND2 33, OR2 26, AOI21 9, OAI21 9, INV 9, NOR2 4, NAND2 3)
     - 65 (AND2 24, OR2 15, OAI21 7, INV 7, AOI21 6, NAND2 3, NOR2 3)
   * - spare gates and flops in the layout
     - 531 and 14
     - 401 and 12
   * - left after the change
     - 438 and 9
     - 336 and 8

Each lane's group of the derivative holds 100 gates (94 logic gates and 6 buffers), so a lane's share of about
20 gates leaves about four fifths of the group. The APB group and the synchronizer group take about the same 18
and 4 cells (each with its flop) as on the block. A gate whose group has no free spare of its type takes the
nearest free one of another group, which release 1.4 did not bound (release 1.5 bounds it by the group spacing). The lane flops are ``spare_lane0_SDFHx1_0`` and
``spare_lane1_SDFHx1_0``, and the enable's two copies are ``spare_apb_SDFHx1_0`` and ``spare_sync_SDFHx1_0``, so
the enable's crossing entry and the reset behaviour are those of the block. The run record gives the use by group.

The release 1.1 stage cannot build the derivative's change. Its cut takes the first base net of each value, and on
the derivative that net's driver is a gate which placement repair removed (``_43167_``), so the stage stops.

Taps
^^^^

Every cone input is a tap on a base net, which gains a load. In run 12 two taps of 155 and 181 ps at the driver cost
46 ps for 32 um and 140 ps for 70 um of new wire on an x1 inverter, about 1.5 to 2 ps a micron, and the second
became the block's worst path (+51.9 ps). The new rule is:

1. The cone script lists, for each cone input, every driver in the base revision's final netlist (the layout's,
   after repair) of the same value on the patterns, registers, ports and macros first, and keeps those that the
   equivalence tool proves equal to the input over the shared leaves. An input left with no proved driver leaves
   the cut, and its cone grows to the next cut nets, which are proved in turn.
2. The stage takes the first driver of that list that it finds in the layout.
3. If the chosen driver's slack, less 2 ps for every micron from the driver to its farthest new load, would fall
   below the base layout's worst slack plus 20 ps, the new loads hang on a free spare buffer (``BUFx2``, else
   ``HB1xp67``) next to the driver, provided that the buffer stands nearer the driver than those loads. The driver
   then sees one input pin and a short wire.

The plan first took, among the listed drivers, the one of most setup slack whose net stays on M5 or below. On the
derivative that picked an ``AO21`` that agrees with the first listed driver on every random pattern but is another
function. Values that agree on patterns are not proved equal, so the stage keeps the cone script's order, and slack
is won by the isolation rule alone. The derivative's equivalence checks failed with either choice (run 19).

The cause was the netlist that the cut read (run 21). The cone script compared the new synthesis with the base's
synthesized netlist and took gate names from it, but timing repair had rewired the layout: in the derivative's
layout, ``_39496_`` drives the complement of what it drives in the synthesized netlist, so the APB copy of the
enable took an inverted reset term. The cut now reads the base layout's own netlist (``views/pvf_top.v`` of the
base build) and proves every pair it uses, so a name that repair changed can no longer pass on patterns alone.

Layers
^^^^^^

Only nets whose pins change are routed. Each other net is held as fixed wiring during the route, so that the router
cannot move it. The route runs in a session of its own that reads the edited DEF, turns every other net's wiring
into special wiring, routes the changed nets, and writes them back into the edited DEF. The changed nets use M2 up
to the highest layer that the rerouted nets' base wiring already alters, at least M5. A higher layer changes no
further mask, and a first route on M2 to M5 left four spare inputs of one long cone net over the 320 ps slew limit
(run 19). A net that only
loses pins (a spare's tie net, or the net of a displaced driver) is rerouted in whole as well, since trimming its
wiring to the remaining pins is not written (runs 19 and 21).

A net that gains a pin is routed again in whole. A trial on the block's base DEF showed why. A read-data net of a
sorted store (``_013106_``, M2 to M7), given one new load and left with its wiring, was rerouted by the router on
M2 to M5, and only 4 of its 31 shapes remained. So a net that gains a pin loses its base wiring above M5, and the
highest layer changed is the highest of M5 and of the base wiring of such nets.

On the block, the nets of release 1.1 that gain pins include three read-data nets of the sorted stores (two on M6,
one on M7), lane 1's ``fit_start`` (M7) and the net behind the ``apb_paddr`` input buffer that the cut taps (M7).
The read-data nets and the port have no other source, so the block's highest changed layer stays M7, with V7 and
above held, as in release 1.1. The difference is that M6 and M7 only lose shapes of those few nets. On the
derivative the same count is made from its base DEF in the run record, and every layer above the highest one
found is held. The aim of M1 to M5 changed, with V5 and above held, is met only on a product whose tapped nets all
stay on M5 or below.

Hold
^^^^

Before the route, every register input of the change is timed at FF with all nets estimated from placement. One
whose hold slack is under ``HOLD_MARGIN`` (12 ps) plus a guard of ``ECO_HOLD_GUARD`` (5 ps) gets a free spare
``HB1xp67`` (else ``BUFx2``) of any group, the nearest to the register, put in front of its data pin, and is timed
again, up to four buffers. The buffer's nets are routed with the rest of the change by the held route, and after
extraction the stage stops if any endpoint of the change still has less hold than ``HOLD_MARGIN``. The plan first
put the buffers in after the route, which would cost a second route; the estimate and its guard replace that. The
guard covers the estimate's error: the block's worst input was estimated at 40.9 ps and routed at 37.4 ps, and in
the failing case without a guard an input estimated at 60 ps or more routed at 59.7 ps.

Neither product comes near the margin (estimated 40.9 ps on the block and 47.6 ps on the derivative, routed
37.4 and 47.7 ps, run 21), so the rule does not act on the released layouts. Its failing case is
``make eco-hold-trial``: the stage again, in a folder of its own, with ``HOLD_MARGIN`` raised to 60 ps (above every
change endpoint; the 40 ps of the plan is below the derivative's). There it must insert buffers and pass its routed
hold check. Run 21 records it on both products.

Checks of both ECO revisions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both revisions pass every own check of their level (reset check on the patched RTL and the routed netlist, scan
shift through every chain, SLVT share, pin order, clock report, floorplan and spare check) and the sign-off command
with its ``[frozen]`` table. That table holds base layers, clock tree, pins, pin order and outline, and the layers
above the highest changed one. The layer comparison reports zero nets rerouted whose pins did not change.

The grade's change
~~~~~~~~~~~~~~~~~~

Release 1.5 makes the change on the 900 MHz grade as well (``pvf900-eco``, ``make grade-eco`` into
``build/pvf900_eco``), from the grade's released layout (final DEF ``0a9fc2fa``, its repair stage's database
and SPEF) with the same patch and the same stage as the block and the derivative. The patched RTL is synthesized
with the grade's settings (1.111 ns, RVT and LVT), and the bench runs at 1.111 ns with the saturation runs. The
grade has the least setup margin of the products (+54.8 ps at SS in sign-off, run 14), so this is where the
change's taps come nearest the period. The figures below come from ``make VARIANT=pvf900_eco eco-plan``: the cone
script alone, into ``build/pvf900_eco_plan``, and the grade's layout timed with the flow's constraints where the
edits would touch it (``scripts/eco_plan_timing.tcl``), before the stage has run (run 23).

Spares
^^^^^^

The grade has the block's plan (spare cells section): three lane groups of 102 spares (100 gates and two flops),
the APB group of 54, the synchronizer group of 27, two vertex output groups of 34 and 15 spread points of six gates,
545 spares and 73 tie cells, 618 cells in all. The trial maps the cones onto 92 spare gates (AND2 34, OR2 20,
OAI21 10, INV 9, AOI21 7, NAND2 7, NOR2 5), one fewer than the block's 93 of run 12, and the five registers onto
the flops ``spare_lane0_SDFHx1_0`` to ``spare_lane2_SDFHx1_0``, ``spare_apb_SDFHx1_0`` and
``spare_sync_SDFHx1_0``, the lowest free name of each group, as on the block. On the block the change took 16,
27 and 24 spares from the lane groups, 20 from the APB group, 4 from the synchronizer's, 3 from the vertex groups
and 13 from spread points, 107 with buffers and flops (run 19). The grade should take about as many from the same
groups, which leaves every lane group over two thirds free.

A gate whose group has no free spare of its type takes the nearest free one of another group. Release 1.5 bounds
that borrowing by the spare plan's group spacing: the Manhattan distance from each group's centre to the nearest
other group's centre, the widest of these over the layout's groups. On the block that is 68.4 um (lane 2's group
to the east vertex group), on the derivative 63.2 um, and the stage prints the grade's. So no gate takes a spare
farther away than the most isolated group lies from its nearest neighbour. For the other groups, and for the
spread points 36 by 34 um apart, this allows more than one step, and a gate's place can lie between groups. The
bound is one figure for the whole layout, not a reach for each group. The long nets that such a spare may drive
are the drive rule's (an x1 spare whose loads reach beyond 40 um drives them through a spare buffer, run 19). The stage stops when the nearest free spare of
a gate's type lies farther than the spacing from the gate's place, or when no spare hold buffer lies within it of
the register, and the ECO levels' floorplan check fails on a taken spare that lies farther than the spacing from
the mean place of the cells whose pins it shares a net with. On the released ECO revisions the stage's farthest
gate lies 45.7 um from its place on the block and 37.7 um on the derivative, and the check's farthest spare 42.4
and 40.1 um from its pins, so neither revision changes (both DEFs rebuilt byte for byte, run 23).

Cone, cut and taps
^^^^^^^^^^^^^^^^^^

The trial compares 14,051 endpoints and finds 37 changed (the 36 weight inputs and ``apb_prdata[0]``) and 5 new
(the registers), the block's count. After the cut the cone keeps 76 gates over 12 cut nets; the equivalence tool
proved 20 tap pairs and refuted 4, all four of one cone input (``_034984_``), which therefore grows to the next
cut. The cone has 55 taps on base nets besides ports and new registers. Their drivers' setup slack at SS, in the
flow's timing of the grade (whose worst endpoint there is +42.9 ps), is +107.9 ps at the least (lane 0's
``fit_start`` flop), then +128.3 ps (lane 1's ``fit_start``), +138.0 and +173.8 ps (two repair buffers on lane
paths) and +143.5 ps (lane 2's ``fit_start``); every other tap keeps over +228 ps, 36 of them the sorted stores'
read data at +765 ps or more. The isolation rule (taps section) hangs a tap's new loads on a spare buffer when the
driver's slack less 2 ps a micron of new wire would fall below the base's worst slack plus 20 ps, here
+62.9 ps. A tap is therefore isolated when its farthest new load lies more than 22.5 um away (lane 0's
``fit_start``), 32.7 um (lane 1's), 37.5 and 55.5 um (the two repair buffers), 40.3 um (lane 2's) or 82.8 um
(``_062038_``). The 2 ps a micron was measured at 32 and 70 um (1.4 and 2.0 ps a micron, run 12), so it may
read low on longer new wire. The rule does nothing when no spare buffer stands nearer the driver than the loads,
and it does not count the whole tapped net being rerouted. Both are judged by the tap's slack after the route,
which the stage reports beside the slack before (``tap_after``), and by sign-off. ``eco-plan`` names the endpoint
of each tap's worst path, so the loops that a tap lies on can be read there (run 24).

Timing at 1.111 ns
^^^^^^^^^^^^^^^^^^

The change endpoints keep +765.1 ps of setup at SS and +175.5 ps of hold at FF before the change (the old weight
path from the sorted store). The new cone in front of them is the block's, whose change endpoints keep over 500 ps
of setup at 1.25 ns (run 19), so at 1.111 ns about 139 ps less, still over 360 ps. The accumulate loop
(+211.8 ps at SS, +18.7 ps of hold at FF), the find loop (+154.8 ps) and the weight-to-product path (+60.0 ps),
read from the grade's layout by ``make VARIANT=pvf900 path_groups``, are not tapped: the change replaces only the
weight registers' inputs, their outputs keep their loads, and no tap's worst path ends in those groups. The six
tightest taps' worst paths all end at the union-find's root flags (``second_is_root``, ``start_is_root``) of their
lanes, beside the grade's worst sign-off paths, which run from the parent arrays' read data into the union-find
registers (``second_valid``, ``start_valid``). Those taps are the ones that the isolation rule must guard. We expect
setup at SS in sign-off within a few ps of the grade's +54.8 ps, well inside the goal of +44.8 ps (10 ps). The
stage's own stop at 10 ps below the base is taken in the flow's timing, whose gap to sign-off differs from path to
path (11.9 ps on the grade's worst path, 10.8 ps on run 12's tap path), so it is a guard against a gross loss and
does not stand in for the goal. The sign-off goal judges the result, and run 24 gives the worst tap paths in the
flow and in sign-off. The stop's allowance is ``ECO_SETUP_GIVE`` (10 ps); ``make VARIANT=pvf900_eco
eco-setup-trial`` runs the stage again on a copy with an allowance of 0 ps, where the grade's change, which costs
some setup in the flow's timing, must make the stage stop (run 25).

Hold at FF: the change endpoints' hold after the change is that of the new cone, 37.4 ps on the block and 47.7 ps
on the derivative after routing (run 21). The grade's cone is mapped and placed in its own groups on its own clock
tree, so these are a guide, not a figure for the grade. The tightest input on the block was the APB copy of the
enable (40.9 ps estimated), whose data comes from ``apb_pwdata[0]``. The grade's APB port group keeps +20.6 ps of
hold at FF on its existing paths. The hold rule acts below 17 ps (``HOLD_MARGIN`` of 12 ps and the 5 ps guard) on
the stage's placement estimate of each input, and the routed check stops the stage under 12 ps. No hold buffer is
expected. ``make VARIANT=pvf900_eco eco-hold-trial`` must show the rule acting at 60 ps on the grade (run 24).

The enable's crossing keeps its scheme: the APB group's spare flop holds the enable, and the synchronizer group's
spare flop loads it with the windows when the core acknowledges the toggle. The snapshot is qualified by the
handshake, not by the period, and its bound is the grade's 1.111 ns. The existing window bits of the same snapshot
keep +772.6 ps of setup at SS against that bound in the grade's flow timing (``zwin[0]``). The enable's own path
does not exist before the change, so its figure comes from the stage's change endpoints and from sign-off (run
24). The configuration's ``[[crossing]]`` entry names the same two flops as the block's.

Masks
^^^^^

The tapped nets' base wiring reaches M6 on three nets (lane 0's ``fit_start``, one repair buffer's net and one
APB decode net), M5 on 17 and M4 or lower on the rest. A net that gains a pin is rerouted whole, so M6 and V5
change at least; the nets behind the ``apb_paddr`` input buffers and the nets that only lose pins are measured
by the stage (``rerouted_base_top_layer``), and on the block they reached M7. So the aim of V5 and above held is
expected to be missed for the cause of runs 19 and 21, with V7, M8, V8 and M9 (and V6 and M7 if no rerouted net
reaches M7) shared with the grade. ``make VARIANT=pvf900_eco eco-layers`` measures it, and a miss stands in
``signoff/pending`` as ``masks:pvf900-eco`` with its figures.

Checks of the grade's revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade's ECO revision passes the sign-off command on ``signoff/pvf900_eco.toml`` (the grade's limits, power
sources and modes, ``[frozen]`` from the grade's final DEF, the goals of the other ECO levels with setup at SS of
at least +44.8 ps, and the enable's crossing) and the own checks of the other ECO levels: the reset check on the
routed netlist, scan shift through every chain, SLVT share, pin order and the comparison with the grade's pin
order file, the clock report, the floorplan and spare check with its self-tests, the layer comparison with its
self-test, and the hold trial. The released layouts of the other levels stay byte for byte.
