include = ["signoff/pvf.limits.toml", "signoff/power_sources.toml", "signoff/pvf_common.toml"]
name = "pvf-$variant"
design = "build/eco/design.json"
patience = 3

[vars]
variant = "eco"

[files]
synth = "build/$variant/synth/pvf_top.v"
def = "build/$variant/final/pvf_top.def"
gds = "build/$variant/final/pvf_top.gds"

# ECO
[frozen]
start = "build/base/final/pvf_top.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["*saturate*", "_077842_", "_078017_", "_078018_", "_078026_"]
reason = "the five flops of the late change are new sinks of existing clock leaves, and the four gates of the old CTRL read path to apb_prdata[0] drive nothing once the patched cone takes their place, so the stage removes them"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_resized"
max = 400

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.saturate_enable"]
to = ["u_cfg_sync.saturate_enable"]
reason = "the enable of the late change travels in the configuration snapshot, held by the APB side until the core acknowledges its toggle"
