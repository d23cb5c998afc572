include = ["signoff/pvf2lane.limits.toml", "signoff/pvf2lane_power_sources.toml", "signoff/pvf_common.toml",
           "signoff/pvf_stores.toml", "signoff/pvf_modes.toml"]
name = "pvf2lane-eco"
design = "build/pvf2lane_eco/design.json"
patience = 3

[files]
synth = "build/pvf2lane_eco/synth/pvf_top.v"
def = "build/pvf2lane_eco/final/pvf_top.def"
gds = "build/pvf2lane_eco/final/pvf_top.gds"

# ECO
[frozen]
start = "build/pvf2lane/final/pvf_top.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change is made in metal from the derivative's spares: the same cells in the same places with fill, the same clock tree and pins, and the supply mesh on M8 and M9 with the vias to it unchanged"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_resized"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

# At most 10 ps of setup at SS given away against the base revision's sign-off (74.8 ps, run 27)
[[goal]]
figure = "eco_setup_slack_ns"
value = "setup_slack_ns"
min = 0.0648

[[crossing]]
scheme = "qualified"
from = ["spare_apb_SDFHx1_0"]
to = ["spare_sync_SDFHx1_0"]
reason = "the enable of the late change, held in the APB group's spare flop, travels in the configuration snapshot to the synchronizer group's spare flop, which loads it with the windows when the core acknowledges the toggle"
