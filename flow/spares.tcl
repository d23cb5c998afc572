source flow/spare_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc plain {name} { string map {\\ {}} $name }

lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
                         [[$block getCoreArea] yMax]] { um $value }] core_left core_bottom core_right core_top
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
lassign $::env(MACRO_HALO) halo_x halo_y

# A box of the given size round x y, clear of every macro by the given room in x and y, inside the core
proc box_clear {x y size room_x room_y} {
    lassign $size width height
    set left [expr {$x - $width / 2.0}]
    set right [expr {$x + $width / 2.0}]
    set bottom [expr {$y - $height / 2.0}]
    set top [expr {$y + $height / 2.0}]
    if {$left < $::core_left || $right > $::core_right || $bottom < $::core_bottom || $top > $::core_top} { return 0 }
    foreach macro $::macro_boxes {
        lassign $macro macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $room_x && $right > $macro_left - $room_x &&
            $bottom < $macro_top + $room_y && $top > $macro_bottom - $room_y} { return 0 }
    }
    return 1
}
proc nearest_clear {x y size room} {
    if {[box_clear $x $y $size $room $room]} { return [list $x $y] }
    for {set ring 1} {$ring <= 60} {incr ring} {
        set best ""
        for {set step -$ring} {$step <= $ring} {incr step} {
            foreach {dx dy} [list $step -$ring $step $ring -$ring $step $ring $step] {
                set candidate_x [expr {$x + $dx}]
                set candidate_y [expr {$y + $dy}]
                if {![box_clear $candidate_x $candidate_y $size $room $room]} continue
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate_x $candidate_y] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "no place for a spare group near $x $y"
}

proc centroid {points} {
    if {![llength $points]} { error "centroid of nothing" }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
# Places of the registers whose plain name matches a pattern
proc register_places {pattern} {
    set places {}
    foreach inst [$::block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [plain [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        lappend places [list [um $x] [um $y]]
    }
    if {![llength $places]} { error "no register matches $pattern" }
    return $places
}

# GROUP CENTRES
set centres {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    # The store's read data bits 20 to 31, in its half u_lo where the store is two macros
    set store [$block findInst "g_lane\\\[$lane\\\].u_lane.u_sorted_store.u_ram"]
    if {$store eq "NULL"} { set store [$block findInst "g_lane\\\[$lane\\\].u_lane.u_sorted_store.u_lo.u_ram"] }
    if {$store eq "NULL"} { error "no sorted store in lane $lane" }
    set pins {}
    for {set bit 20} {$bit < 32} {incr bit} {
        lassign [[$store findITerm "rd_out\[$bit\]"] getAvgXY] found x y
        if {!$found} { error "no place for rd_out\[$bit\] of lane $lane" }
        lappend pins [list [um $x] [um $y]]
    }
    lassign [centroid $pins] pin_x pin_y
    lassign [centroid [register_places "^g_lane\\\[$lane\\\]\\.u_lane\\.u_fit\\.weight\\\[\\d+\\\]"]] weight_x weight_y
    set placed 0
    for {set share 0.5} {$share <= 1.0001} {set share [expr {$share + 0.02}]} {
        set x [expr {$pin_x + $share * ($weight_x - $pin_x)}]
        set y [expr {$pin_y + $share * ($weight_y - $pin_y)}]
        if {[box_clear $x $y $spare_lane_box $spare_macro_clearance $spare_macro_clearance]} {
            set placed 1
            break
        }
    }
    if {!$placed} { lassign [nearest_clear $weight_x $weight_y $spare_lane_box $spare_macro_clearance] x y }
    # Where the registers sit far from the read data, the clear place on the line can lie beyond the reach that
    # a change needs, so a level with a reach takes the clear place nearest the read data instead.
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$::env(SPARE_LANE_REACH) ne "" && $reach > $::env(SPARE_LANE_REACH)} {
        lassign [nearest_clear $pin_x $pin_y $spare_lane_box $spare_macro_clearance] x y
    }
    dict set centres lane$lane [list $x $y]
}
foreach {group pattern} {apb {^u_apb_regs\.} sync {^u_cfg_sync\.}} {
    lassign [centroid [register_places $pattern]] x y
    dict set centres $group [nearest_clear $x $y $spare_box $spare_macro_clearance]
}
set output_registers [lsort -real -index 0 [register_places {^u_vtx_out\.}]]
set half [expr {[llength $output_registers] / 2}]
lassign [centroid [lrange $output_registers 0 [expr {$half - 1}]]] x y
dict set centres vtx_west [nearest_clear $x $y $spare_box $spare_macro_clearance]
lassign [centroid [lrange $output_registers $half end]] x y
dict set centres vtx_east [nearest_clear $x $y $spare_box $spare_macro_clearance]

# SPREAD POINTS
lassign $spare_spread_pitch pitch_x pitch_y
set column 0
for {set x [expr {$core_left + $pitch_x / 2.0}]} {$x < $core_right} {set x [expr {$x + $pitch_x}]} {
    set row 0
    for {set y [expr {$core_bottom + $pitch_y / 2.0}]} {$y < $core_top} {set y [expr {$y + $pitch_y}]} {
        if {[box_clear $x $y $spare_point_box $halo_x $halo_y]} {
            dict set centres spread_${column}_$row [list $x $y]
            lappend spare_groups spread_${column}_$row spread core_clk
        }
        incr row
    }
    incr column
}

# CELLS
# Each group's cells are set out on a lattice over its box, and detailed placement legalizes them. Every input
# is tied low by the group's own tie cells, and the spare gates, ties and tie nets are held from repair. The flops
# go on the root net of their clock and on scan_en, and the chains are stitched with them.
proc spare_master {type} {
    set master [$::db findMaster "$type$::spare_flavour"]
    if {$master eq "NULL"} { error "no cell $type$::spare_flavour" }
    return $master
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set created 0
foreach {group kind clock} $spare_groups {
    set cells {}
    dict for {type count} [dict get $spare_mix $kind] {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [spare_master $type] "spare_${group}_${type}_$index"]
            if {$inst eq "NULL"} { error "cannot make spare_${group}_${type}_$index" }
            lappend cells $inst
        }
    }
    set inputs {}
    set held {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] ni {SI SE CLK}} { lappend inputs $iterm }
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            set clock_net [[$block findBTerm $clock] getNet]
            if {$clock_net eq "NULL"} { error "no net on $clock" }
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
        }
    }
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block [spare_master $spare_tie] "spare_${group}_tie_$index"]
        set net [odb::dbNet_create $block "spare_${group}_low_$index"]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
        lappend held $net
    }

    lassign [dict get $centres $group] centre_x centre_y
    switch $kind {
        spread { lassign $spare_point_box width height }
        lane { lassign $spare_lane_box width height }
        default { lassign $spare_box width height }
    }
    set columns [expr {max(1, int(ceil(sqrt([llength $cells] * $width / $height))))}]
    set rows [expr {int(ceil([llength $cells] / double($columns)))}]
    set index 0
    foreach inst $cells {
        set x [expr {$centre_x - $width / 2.0 + ($index % $columns + 0.5) * $width / $columns}]
        set y [expr {$centre_y - $height / 2.0 + ($index / $columns + 0.5) * $height / $rows}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        incr index
    }
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }
    foreach net $held { $net setDoNotTouch 1 }
    incr created [llength $cells]
    puts [format "spares: %-10s %3d cells, %2d ties, centre %.2f %.2f" $group [llength $cells] $ties $centre_x $centre_y]
}
puts "spares: $created cells in [expr {[llength $spare_groups] / 3}] groups"
