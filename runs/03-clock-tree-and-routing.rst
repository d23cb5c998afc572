Clock tree, routing and the first sign-off timing
=================================================

These runs took the placed design of commit 806a1e0 through the clock tree, routing and finish, with the flow
changes committed in 24a0fb3. Timing at each step was read at SS for setup and at SS and FF for hold.

Test mode in the flow's timing
------------------------------

The first clock-tree run reported -3857 ps at ``apb_prdata``. The flow leaves ``test_mode`` free so that shift and
bypass paths get repaired, which created paths from ``test_mode`` on ``core_clk`` through the 1250 ps crossing
bound. Both sign-off modes hold ``test_mode`` by case analysis, so the flow's own setup now cuts that port alone,
with the reason written above the line. The sign-off constraints did not change for this.

Reset bound in shift mode
-------------------------

Shift mode then missed by -3114 ps from ``apb_rst_n`` to ``apb_prdata``. With ``test_mode`` high the reset
bypass reaches ``apb_prdata`` through logic alone, so a 1250 ps bound on the reset and the port's 4000 ps output
budget could not both hold. The reset bounds now end at register data pins, and paths from a reset to a port keep
the port's budget. Func WNS went to +83 ps and shift to +518 ps.

Macro spacing
-------------

Detailed routing left one M4 spacing marker between back-to-back macros of neighbouring slices: site snapping
left 0.020 um where the wide-metal rule needs 0.072 um. The macro script now moves the east macro of a slice one
site west where another slice follows. Markers went from 1 to 0.

Hold after extraction and in the find loop
------------------------------------------

After extraction one hold path missed by -3.3 ps (``scan_in[4]`` to a scan input). Repair on extracted wires after
detailed routing brought routed hold to +6.7 to +10.9 ps. Setup repair also padded hold inside the find loop with
two cells, so the loop's nets are now protected through every repair, and no hold cell is left in a loop path.

Clock slew at the macros
------------------------

The first ``signoff run --only slack,electrical,clocks`` failed two groups. 48 APB ports met logic without a
buffer, so placement now buffers the ports. The clock slew at TT was 134.7 ps on 161 pins against the limit of
60 ps, because each macro clock pin (25 fF) hung on a register leaf. Each macro now gets a leaf buffer of its own at
register depth. BUFx4 left the macros at 240 to 275 ps, so the leaves are BUFx8 (219 to 242 ps). Hold buffers fell
from about 1,965 to 1,102 at the clock-tree stage.

Result
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +67.1
     - +28.9
   * - func
     - TT
     - +246.8
     - +18.4
   * - func
     - FF
     - +285.6
     - +9.7
   * - shift
     - SS
     - +497
     - +28.9
   * - shift
     - FF
     - +860
     - +9.7

Clock figures from the same run: latency 213 ps, skew 19.0 ps, port skew 8.2 ps against 62.5 ps, worst clock-pin
slew 25.8 ps at TT. Global routing had no overflow (tightest gcell 79%, at lane 1's accumulator pin edge), and
detailed routing left no violations. The block had 63,626 cells, of which 2,368 are hold buffers and 807 clock
buffers.

The grid's own drop estimate in OpenROAD (SS, activity 0.1, the macros' Liberty power of 4.4 mW for each parent
array rather than the specification's 1.0 mW) showed 8.78% on VDD at the three parent arrays, which get only two M5
straps of each net over their 8.36 um. Doubling the macro grid's straps brought it to 6.98%. This is an estimate
only and not the sign-off figure.
