set core [$block getCoreArea]
set band_bottom [ord::dbu_to_microns [$core yMin]]
set band_top [ord::dbu_to_microns [$core yMax]]
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$bottom == [ord::dbu_to_microns [$core yMin]]} {
        set band_bottom [expr {max($band_bottom, $top)}]
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        if {[string match {*u_parent[./]u_ram} [$inst getName]]} { dict set channels $lane left $right }
        if {[string match {*u_accum[./]u_ram} [$inst getName]]} { dict set channels $lane right $left }
    } else {
        set band_top [expr {min($band_top, $bottom)}]
    }
}
# CENTRE BAND
lassign $::env(MACRO_HALO) halo_x halo_y
set band_bottom [expr {$band_bottom + $halo_y}]
set band_top [expr {$band_top - $halo_y}]
puts [format "pins: centre band %.2f to %.2f um" $band_bottom $band_top]

set_io_pin_constraint -region left:$band_bottom-$band_top \
    -pin_names [get_ports {trk_valid trk_last trk_ready trk_data[*]}]
set_io_pin_constraint -region right:$band_bottom-$band_top \
    -pin_names [get_ports {vtx_valid vtx_last vtx_data[*]}]

# SOUTH CHANNELS
# West to east: APB with its clock and reset, then core_clk near the middle with the core reset and test
# controls, then the scan ports.
set south_groups [list \
    [get_ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}] \
    [get_ports {core_clk core_rst_n scan_en test_mode}] \
    [get_ports {scan_in[*] scan_out[*]}]]
# With two lanes the east channel also takes the scan ports.
set lanes [lsort -integer [dict keys $channels]]
while {[llength $south_groups] > [llength $lanes]} {
    set south_groups [lreplace $south_groups end-1 end [concat [lindex $south_groups end-1] [lindex $south_groups end]]]
}
foreach lane $lanes group $south_groups {
    if {$group eq ""} continue
    set left [expr {[dict get $channels $lane left] + $halo_x}]
    set right [expr {[dict get $channels $lane right] - $halo_x}]
    puts [format "pins: south channel of lane %d from %.2f to %.2f um, %d pins" $lane $left $right [llength $group]]
    set_io_pin_constraint -region bottom:$left-$right -pin_names $group
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.2
