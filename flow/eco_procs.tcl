proc worst_slack {corner side} {
    set slacks [lmap path [find_timing_paths -scenes $corner -path_delay $side] { get_property $path slack }]
    if {![llength $slacks]} { error "no $side path at $corner" }
    return [tcl::mathfunc::min {*}$slacks]
}
proc total_negative_slack {corner} {
    set total 0.0
    foreach path [find_timing_paths -scenes $corner -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}
proc timing_lines {stage} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $stage $corner \
                           [worst_slack $corner max] [total_negative_slack $corner] [worst_slack $corner min]]
        puts "eco: [lindex $lines end]"
    }
    return $lines
}

# Cells that count for the change: no fill, taps or macros
proc counted_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc plain {name} { return [string map {\\ {}} $name] }

# The highest routing layer of a net's wiring, as an index into layer_order, or -1 without wiring
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc top_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return -1 }
    set top -1
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set top [expr {max($top, [lsearch $::layer_order [[$shape getTechLayer] getName]])}]
    }
    return $top
}

proc find_instance {block name} {
    if {[dict exists $::renamed $name]} { set name [dict get $::renamed $name] }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

# SPARE REACH
# The spare plan's group spacing, in um: the Manhattan distance from each group (lanes, APB, synchronizer, vertex
# outputs; the single spread points are not groups) to the nearest other group, centre to centre, and the widest of
# these. Every group has a neighbour within it, so a gate whose own group has no free spare of its type can borrow
# one from the next group; a spare farther away than that means the plan cannot carry the change there. The ECO
# stage stops on such a change, and the ECO levels' floorplan check fails on a spare taken farther than this from
# the pins that it connects.
proc spare_group_spacing {block} {
    set per_micron [$block getDbUnitsPerMicron]
    set sums {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+)_[A-Za-z0-9]+_\d+$} [$inst getName] -> group] || [string match spread_* $group]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $per_micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $per_micron}]
        lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0 0 0}}] sum_x sum_y count
        dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    if {[dict size $sums] < 2} { error "fewer than two spare groups in the layout" }
    set widest 0.0
    dict for {group sum} $sums {
        lassign $sum x y count
        set nearest 1e18
        dict for {other other_sum} $sums {
            if {$other eq $group} continue
            lassign $other_sum other_x other_y other_count
            set distance [expr {abs($x / $count - $other_x / $other_count) + abs($y / $count - $other_y / $other_count)}]
            set nearest [expr {min($nearest, $distance)}]
        }
        set widest [expr {max($widest, $nearest)}]
    }
    return $widest
}
