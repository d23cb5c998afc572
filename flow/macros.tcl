set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
# The last row of the M4 spacing table holds the spacing of wide metal, such as a macro's full-height obstruction.
set obstruction_spacing [ord::dbu_to_microns [lindex [[$tech findLayer M4] getV55SpacingTable] end end]]

# LANE SLICES
# The raw store and parent array are mirrored so that their pins face east, into the slice. Slices meet back to
# back at the macros' pinless edges.
set macro_roles {
    u_raw_store    {edge north side west orient MY}
    u_sorted_store {edge north side east orient R0}
    u_parent       {edge south side west orient MY}
    u_accum        {edge south side east orient R0}
}

set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} { error "macro $name belongs to no lane" }
    set role ""
    foreach candidate [dict keys $macro_roles] {
        if {[string match "*${candidate}\[./\]u_ram" $name]} { set role $candidate }
    }
    if {$role eq ""} { error "macro $name has no known role" }
    dict set lanes $lane $role $inst
}
set lane_count [dict size $lanes]
set slice_width [expr {($core_right - $core_left) / $lane_count}]

dict for {lane roles} $lanes {
    set slice_left [expr {$core_left + $lane * $slice_width}]
    set slice_right [expr {$slice_left + $slice_width}]
    dict for {role inst} $roles {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set rule [dict get $macro_roles $role]
        if {[dict get $rule side] eq "west"} {
            set x [expr {ceil(($slice_left - $core_left) / $site_width - 1e-6) * $site_width + $core_left}]
        } else {
            set x [expr {floor(($slice_right - $width - $core_left) / $site_width + 1e-6) * $site_width + $core_left}]
            # Back to back with the next slice's macro, the two full-height M4 obstructions need the wide-metal
            # spacing, which one site more than the snapping leaves gives.
            if {$lane < $lane_count - 1} {
                set neighbour [expr {ceil(($slice_right - $core_left) / $site_width - 1e-6) * $site_width + $core_left}]
                while {$neighbour - ($x + $width) < $obstruction_spacing - 1e-6} { set x [expr {$x - $site_width}] }
            }
        }
        set y [expr {[dict get $rule edge] eq "north" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $rule orient] -exact
        puts [format "macro %-40s lane %d %-5s %-4s at %.3f %.3f" [$inst getName] $lane [dict get $rule edge] \
                  [dict get $rule side] $x $y]
    }
}
