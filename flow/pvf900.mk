# 900 MHZ SPEED GRADE
# The base revision of release 1.1 at a 1.111 ns core_clk, from the same RTL, in the same outline, with the same
# pins, macros and spare cells. The Makefile reads this file ahead of flow/settings.mk when VARIANT is pvf900
# (make grade), so that what it sets stands over the 800 MHz block's settings; everything else is shared.

# The period, and the track and vertex budgets at the 800 MHz block's shares of it (65% and 45%), in ps
CORE_PERIOD_PS = 1111
TRACK_BUDGET_PS = 722
VERTEX_BUDGET_PS = 500

# FLOORPLAN
# The pins are the base revision's, copied from its floorplan.
PIN_SOURCE_DEF = build/base/floorplan.def

# SLVT cells are for the routed repair stage alone (flow/vt_repair.tcl), which swaps the cells of the paths that
# still miss, within the specification's SLVT share. Synthesis does not read them. The layout reads their LEF in
# every stage, and their Liberty only where SLVT cells stand (flow/setup.tcl), since the layout tool's port
# buffering and repair took SLVT cells that set_dont_use barred.
VT_FLAVOURS = RVT LVT SLVT
SYNTH_VT_FLAVOURS = RVT LVT

# ROUTED REPAIR
# Rounds of the Vt swap on the routed layout, each over every endpoint under SETUP_MARGIN
VT_REPAIR_ROUNDS = 5
# The fill placed again after the swaps, with SLVT fill for the gaps beside SLVT cells
VT_REPAIR_FILL_CELLS = $(FILL_CELLS) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
