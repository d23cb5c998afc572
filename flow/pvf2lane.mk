# TWO-LANE DERIVATIVE
# The block's RTL with two lanes and eight macros, at the 800 MHz block's clocks and budgets, in an outline of its
# own. The Makefile reads this file ahead of flow/settings.mk when VARIANT is pvf2lane (make derivative).
LANES = 2
EVENT_INTERVAL = 720
DESIGN_JSON = build/pvf2lane/design.json
BENCH_DATA = tests/cases/vectors_2lane_tracks.hex tests/cases/vectors_2lane_expect.hex \
             tests/cases/cut_hub_tracks.hex tests/cases/cut_hub_expect.hex

# FLOORPLAN
# The outline is frozen with the cell area of the trial synthesis at two lanes.
CORE_CELL_AREA = 5690.1

# SPARES
# The lane groups follow the lanes, and the spread points the core area (two thirds of the block's 12).
SPARE_SPREAD_MIN = 8

# POWER GRID
# The bumps keep the block's origins and pitch, so over the lower die there are three rows of VDD and two of VSS.
POWER_SOURCES_FILE = signoff/pvf2lane_power_sources.toml
