source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
# The core holds the cells and the macros at the planned utilization, 1.6:1 with the long side east-west.
set cell_area $::env(CORE_CELL_AREA)
if {$cell_area eq ""} {
    set figures [open $::env(SYNTH_DIR)/figures.txt]
    set cell_area [dict get [read $figures] cell_area_um2]
    close $figures
}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set grid $::env(CORE_GRID)
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {round(sqrt($core_area * $::env(CORE_ASPECT)) / $grid) * $grid}]
set core_height [expr {round($core_area / $core_width / $grid) * $grid}]
set margin $::env(CORE_MARGIN)
puts "outline: cells $cell_area um2, macros $macro_area um2, core $core_width x $core_height um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# MACROS
source flow/macros.tcl

# TAPS
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source flow/power_grid.tcl

# PINS
# A speed grade copies the base revision's pins (PIN_SOURCE_DEF).
if {$::env(PIN_SOURCE_DEF) ne ""} {
    source flow/pins_copy.tcl
} else {
    source flow/pins.tcl
}

# SCAN SWAP
source flow/scan_swap.tcl

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
