Integration notes
=================

Cordierite-PVF is delivered as a hard block with its own power grid up to M9. These notes say what the chip level
must provide and what it can rely on. The ports, registers and reset behaviour are specified in the interface
document (*Cordierite-PVF interface*).

Revisions
---------

The block is delivered in two revisions with the same cells in the same places: outline, pins, macros, clock tree,
placement and fill are identical. The ECO revision differs only in wiring, made from spare cells that the base
revision already holds (specification, floorplan section).

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - function
     - as specified
     - tracks above 100 GeV count as 100 GeV in all three sums while ``CTRL`` bit 0 is set
   * - ``CTRL`` bit 0
     - reserved, reads 0, writes ignored
     - weight-saturation enable, read/write, resets to 1
   * - built by
     - ``make`` (``VARIANT=base``)
     - ``make eco``: the base build, then the patch in ``eco/`` and the ECO stage on the base's routed database
   * - cells after layout (taps and fill aside)
     - 65,837, of them 618 spares
     - the same 65,837; 108 spare gates and 5 spare flops now carry the change
   * - scan chains
     - eight, as below
     - the same eight, with the same flops in the same order
   * - views
     - ``build/base/views``
     - ``build/eco/views``

Masks. Both revisions share every base layer (wells, diffusion, poly and the cells' own layers), the supply mesh on
M8 and M9, the via layer V8 between them and V7 below them. The ECO revision rewires 233 nets on M1 to M7 and
the via layers V1 to V6, all of them nets of the change, and reroutes no other net (run 27). The release record
gives the shapes changed on each layer.

The ECO revision takes 25, 26 and 24 spares from the three lane groups, 19 from the APB group, 6 from the
synchronizer's, 1 and 2 from the two vertex output groups and 10 from the spread points. A later metal-only fix
uses the spares that it leaves: 77, 76 and 78 in the lane groups, 35 in the APB group and 21 in the synchronizer's,
one flop among each of these, 33 and 32 in the vertex output groups, and 80 at the 15 spread points. The ECO stage
takes such a fix from a patch of the ECO revision's RTL, with the ECO revision's build as its base; that use of the
stage has not been tried. A spare flop is already on an ungated leaf of its unit's clock and in a scan chain, so
such a fix leaves the clock tree and the chains as they are.

The ECO revision's timing views differ from the base's only on paths through the changed wiring: the enable's
paths, the sorted store's read data into the weight registers, ``apb_prdata[0]``, and the base nets that the change
taps. The port budgets are met in both, as the run records show. Software can tell the revisions apart by
``CTRL`` after an APB reset: 0 in the base revision and 1 in the ECO revision. Commissioning silicon takes the
base revision.

900 MHz grade
-------------

The 900 MHz grade is a third delivery of the base revision's function at a ``core_clk`` of 1.111 ns. It has the
base revision's outline, pins and pin order, macros in the same places, the same power grid and the same 618
spares, so it takes the base revision's place on the chip. Its cells and wiring are its own, and it is built by
``make grade`` into ``build/pvf900``. What differs at the block's edge:

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz revisions
     - 900 MHz grade
   * - ``core_clk`` in functional mode
     - 1.25 ns
     - 1.111 ns
   * - track input delay and ``trk_ready`` output delay
     - 810 ps
     - 722 ps
   * - vertex output delay
     - 560 ps
     - 500 ps
   * - reset and crossing bound
     - 1.25 ns
     - 1.111 ns
   * - power on the workload, static IR drop
     - 63.2 mW, 1.60%
     - 71.0 mW, 1.79%

The outside logic keeps its own delay at 900 MHz, so the link receiver must deliver the track bus and take
``trk_ready`` 88 ps sooner, and the global trigger must take the vertex output 60 ps sooner, than at 800 MHz. APB,
scan and the reset rules are unchanged.

The grade has an ECO revision as the block has (``make grade-eco`` into ``build/pvf900_eco``, level
``pvf900-eco``): the same weight-saturation change and ``CTRL`` bit 0, made in metal from the grade's spares. It
keeps the grade's cells, places, clock tree, pins and pin order, and changes wiring on M1 to M7 and V1 to V6 of
218 nets, with V7, M8, V8 and M9 shared with the grade (run 27). Its setup at SS is +40.8 ps, the grade's own,
and every port budget of the table above is met. The grade ships in its base revision, as the block
does: the ECO revision's masks replace the grade's M1 to M7 and V1 to V6 only if the cap is approved, and
``CTRL`` read after an APB reset tells the two apart (0 and 1). It leaves 74 spares at the spread points and 21
to 83 in each group, with one spare flop in each lane, APB and synchronizer group.

Two-lane derivative
-------------------

The two-lane derivative is a separate hard block for lower-rate use: the block's function with two lanes and eight
macros, one event every 720 cycles, in a die of 187.92 x 120.96 um. It is built by ``make derivative`` into
``build/pvf2lane``. Its pins are on the block's edges in the same groups, but at positions of its own, given by its
pin order file, so it does not drop into the block's place. What differs at its edge:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Two-lane derivative
   * - die
     - 226.80 x 144.72 um
     - 187.92 x 120.96 um
   * - events
     - one every 480 cycles at most
     - one every 720 cycles at most
   * - ``trk_ready``
     - high again 480 cycles after an event's start edge at the earliest
     - 720 cycles
   * - header ``lane`` field
     - 0 to 2
     - 0 or 1
   * - bumps over the die (50 um pitch)
     - 15 of each rail
     - 12 of VDD, 8 of VSS
   * - power on the workload, static IR drop
     - 63.2 mW, 1.60%
     - 42.3 mW, 1.65%

``core_clk``, ``apb_clk``, the port budgets, APB, scan and the reset rules are those of the block.

32-bit memory derivative
------------------------

The 32-bit memory derivative is the block built from the kit's 32-bit memories: each 256x64 store is two
``fakeram7_256x32`` macros, so the block has 21 macros instead of 12. It drops into the block's place. It is built
by ``make memory-derivative`` into ``build/pvf32``, and its pin order file equals the block's line for line (``make
VARIANT=pvf32 pin-order-base``), and its abstract LEF has the block's size and the block's 238 pin entries, text
for text (run 27). What stays the same:

- the outline (226.80 x 144.72 um), every pin's layer, shape and place, and the pin order
- the function, registers, clocks, modes, port budgets, scan chains and reset rules
- the bumps and the M8 and M9 mesh, so the chip's feed points are the block's

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - 32-bit memory derivative
   * - single-port store macros
     - nine ``fakeram_256x64``
     - eighteen ``fakeram7_256x32``, two for each store, bits 31:0 and 63:32
   * - macro inputs with a 50 ps hold check
     - 1,092
     - 1,182
   * - hold buffers, routed
     - 4,561
     - 4,537
   * - cells, routed
     - 65,837
     - 65,778
   * - specified macro power
     - 21 mW (2.0 mW for each store macro)
     - 21 mW (1.0 mW for each half)
   * - power on the workload, static IR drop
     - 63.2 mW, 1.60%
     - 83.7 mW, 1.75%
   * - setup at SS, hold at FF (sign-off)
     - +80.4 ps, +13.7 ps
     - +81.2 ps, +14.3 ps

The macros' own Liberty power counts a clock edge of a half as the same energy as one of the whole 256x64 macro,
so the derivative draws more power than the block from the same function. The figures are those of run 27. Power and drop rest on the macros' abstract, typical-only views and are estimates.

Views
-----

``make`` builds the hand-off views of the base revision under ``build/base/views``, ``make eco`` those of the ECO
revision under ``build/eco/views``, ``make grade`` those of the 900 MHz grade under ``build/pvf900/views``,
``make grade-eco`` those of the grade's ECO revision under ``build/pvf900_eco/views`` and
``make derivative`` those of the two-lane derivative under ``build/pvf2lane/views``: GDS,
abstract LEF, Liberty at the slow and fast corners, the routed netlist, SPEF at each corner, the SDC of each mode
(``pvf_top_func.sdc``, ``pvf_top_shift.sdc``) and the pin order file. The macros' Liberty is typical only and
carries a 10% derate inside the block, so the block's own Liberty is an estimate at the macro paths.

Clocks and resets
-----------------

- ``core_clk`` runs at 800 MHz in functional mode and 100 MHz in scan shift. ``apb_clk`` runs at 100 MHz and is
  asynchronous to ``core_clk``. The block contains both clock trees, rooted at their south pins, so the chip level
  balances to the block's insertion delay as given in its Liberty.
- Both resets are asynchronous inputs, bounded to 1.25 ns at the block's edge and synchronized inside on both
  edges. Each clock must run during its reset, and each reset must stay low for at least 40 ns.
- After a core reset the track source discards the rest of the event it was sending and resumes with the first
  track of its next event.
- At power-up both resets must overlap, with ``apb_rst_n`` falling at least 40 ns before ``core_rst_n`` rises, so
  that the core holds the registers' reset values before its first event.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside the block
   * - track input
     - ``trk_valid``, ``trk_data``, ``trk_last`` in, ``trk_ready`` out
     - 810 ps input delay, 810 ps output delay on ``trk_ready``
   * - vertex output
     - ``vtx_valid``, ``vtx_data``, ``vtx_last``
     - 560 ps output delay
   * - APB
     - ``apb_*``
     - 4 ns input and output delay on ``apb_clk``
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 40% of the period of their clock

Every input is specified against a ``BUFx4_ASAP7_75t_L`` driver, and every output against a 10 fF load. The
track-input registers stand beside the west pins and the vertex-output registers beside the east pins, so the
block's side of each budget is one flop and a short wire.

Pins and floorplan
------------------

The track input is on the west edge and the vertex output on the east edge, both within the centre band between
the macro rows. APB, clocks, resets and test ports are on the south edge. The pin order file written by
``make pin_order`` lists every pin with its edge and position.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh, with four 2 um straps of each net per 50 um on
each of the two layers. The static IR-drop target of 2% of the supply was met with the chip's bumps modelled as one
of each rail every 50 um in x and y, each spread over a 16 um pad. At the chip level the drops of the package, the
chip grid and the block add, so the chip's own grid must stay within its share of the total budget, and the block's
figure is the share it takes.

Test
----

The block has eight scan chains: chains 0 to 6 on ``core_clk`` and chain 7 on ``apb_clk``, each from
``scan_in[i]`` to ``scan_out[i]``. In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 100 MHz. The ASAP7 scan flop has only an inverting output, so a chain inverts or not according to its length.
