# 32-BIT MEMORY DERIVATIVE
# The block with each 256x64 single-port store made of two fakeram7_256x32 macros, 21 macros in all, in the block's
# outline and with the block's pins, clocks and budgets. The Makefile reads this file ahead of flow/settings.mk when
# VARIANT is pvf32 (make memory-derivative). Specification, "32-bit memory derivative".
DESIGN_JSON = build/pvf32/design.json
MACRO_NAMES = fakeram7_256x32 fakeregfile_64x64
# The store wrapper's second implementation, in place of the block's rtl/pvf_sram_sp256x64.sv
STORE_FILES = rtl/pvf_sram_sp256x32.sv rtl/pvf_sram_sp256x64_pair.sv

# FLOORPLAN
# The block's outline follows from the block's frozen cell area (flow/settings.mk), as the two halves of a store
# have the area of the 256x64 macro. The pins are the base revision's, copied from its floorplan.
PIN_SOURCE_DEF = build/base/floorplan.def
# The two halves of a store stand side by side with their pin edges towards the logic, this far apart in um, so that
# each pin of the far half has room for its via stack. A wider gap puts the accumulator's near half over the block's
# last south pins in lanes 0 and 2, and leaves the north channel narrower than a lane spare group needs (36 um).
MACRO_PAIR_GAP = 1.08

# SPARES
# A lane group's box stands on end. Its sorted store's far half puts the read data 9.45 um further from the channel,
# and a 20 um wide box that keeps 8 um from every macro has only 1 um of play across the 37 um north channel, so the
# lane 0 group of the trial fell back beside the channel, 41.2 um from that read data.
SPARE_LANE_BOX = 12 20
# With the lane logic placed far south-west of the read data, as in run 27, the clear place on the line from the
# read data to the weight registers lies 42.9 um from the read data, beyond the floorplan check's 40 um, so the
# group moves to the clear place nearest the read data when the line gives more than this.
SPARE_LANE_REACH = 36

# POWER GRID
# The block's outline, mesh and bumps give the block's feed points, so make VARIANT=pvf32 power_sources writes the
# block's file (signoff/power_sources.toml) again, and must leave it as it is.
