set load_db $::env(BUILD)/floorplan.odb
source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SPARE CELLS
source flow/spares.tcl

# SCAN STITCH
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every switching port meets a buffer first, so that the outside drive and load see one cell.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
