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

proc find_instance {block name} {
    if {[dict exists $::renamed $name]} { set name [dict get $::renamed $name] }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}
