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

# A store of the 32-bit memory derivative is two macros of half the width, u_lo (bits 31:0) and u_hi (63:32), side by
# side with both pin edges towards the slice's logic: u_lo stands where the whole macro's outer edge stands, and u_hi
# MACRO_PAIR_GAP further in, so that u_lo's pins rise in the gap and cross u_hi on M6 (specification, "32-bit memory
# derivative").
set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} { error "macro $name belongs to no lane" }
    set role ""
    set half whole
    foreach candidate [dict keys $macro_roles] {
        if {[string match "*${candidate}\[./\]u_ram" $name]} { set role $candidate }
        if {[regexp "${candidate}\[./\](u_lo|u_hi)\[./\]u_ram\$" $name -> found_half]} {
            set role $candidate
            set half $found_half
        }
    }
    if {$role eq ""} { error "macro $name has no known role" }
    if {[dict exists $lanes $lane $role $half]} { error "macro $name: lane $lane has two of $role $half" }
    dict set lanes $lane $role $half $inst
}
foreach lane [dict keys $lanes] {
    dict for {role halves} [dict get $lanes $lane] {
        if {[lsort [dict keys $halves]] ni {whole {u_hi u_lo}}} {
            error "lane $lane: $role is neither one macro nor the two halves u_lo and u_hi"
        }
    }
}
set lane_count [dict size $lanes]
set slice_width [expr {($core_right - $core_left) / $lane_count}]

proc place_store_macro {inst lane rule x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $rule orient] -exact
    puts [format "macro %-40s lane %d %-5s %-4s at %.3f %.3f" [$inst getName] $lane [dict get $rule edge] \
              [dict get $rule side] $x $y]
}

dict for {lane roles} $lanes {
    set slice_left [expr {$core_left + $lane * $slice_width}]
    set slice_right [expr {$slice_left + $slice_width}]
    dict for {role halves} $roles {
        # The whole macro, or the far half u_lo, at the slice's edge
        set inst [dict get $halves [expr {[dict exists $halves whole] ? "whole" : "u_lo"}]]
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
        place_store_macro $inst $lane $rule $x $y
        # The near half u_hi, the gap further into the slice, on a site
        if {[dict exists $halves u_hi]} {
            set near [dict get $halves u_hi]
            set near_width [ord::dbu_to_microns [[$near getMaster] getWidth]]
            set gap $::env(MACRO_PAIR_GAP)
            if {[dict get $rule side] eq "west"} {
                set near_x [expr {ceil(($x + $width + $gap - $core_left) / $site_width - 1e-6) * $site_width + $core_left}]
            } else {
                set near_x [expr {floor(($x - $gap - $near_width - $core_left) / $site_width + 1e-6) * $site_width + $core_left}]
            }
            place_store_macro $near $lane $rule $near_x $y
        }
    }
}
