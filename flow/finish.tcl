set load_db $::env(LAYOUT_DB)
set corners {slow fast}
set functional_mode 1
set ::clock_tree_built 1
source flow/setup.tcl
set final $::env(BUILD)/final
set views $::env(BUILD)/views
file mkdir $final $views

# FINAL LAYOUT
write_db $final/$::env(DESIGN_TOP).odb
write_def $final/$::env(DESIGN_TOP).def

# HAND-OFF VIEWS
# Netlist without fill and taps, the abstract and the parasitics. The constraints of each mode are written by the
# final timing of that mode.
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$::env(DESIGN_TOP).v
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
foreach corner $corners {
    file copy -force $::env(BUILD)/$corner.spef $views/$::env(DESIGN_TOP)_$corner.spef
}
