set load_db $::env(ECO_BASE_BUILD)/fill.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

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

# BASE REVISION
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_BASE_BUILD)/$corner.spef
}
set timing_before [timing_lines base]
set cells_before [counted_cells $block]

# INCREMENTAL SESSION
# Nothing is placed or removed, so fill stays where it is. The router follows every edit from here on.
global_route -start_incremental

# EDITS
# scripts/eco_cones.py compares the base and the new synthesized netlist endpoint by endpoint, on the same random
# patterns at the registers, ports and macros of both. The cones of the endpoints that differ are cut at base nets
# of equal value and mapped onto the spare types. The equivalence checks then prove the result.
source $::env(ECO_EDITS)

proc plain {name} { return [string map {\\ {}} $name] }
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE SPARES
# A spare is free while every input but the scan pins is on a tie net of its group.
proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_*_tie_* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([A-Za-z0-9]+)_\d+$} [$inst getName] -> group type] || $type eq "tie"} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
        if {![tie_driven [$iterm getNet]]} { set tied 0 }
    }
    if {$tied} { dict lappend free [[$inst getMaster] getName] $inst }
}
proc free_by_group {free} {
    set counts {}
    dict for {master insts} $free {
        foreach inst $insts {
            regexp {^spare_(.+)_[A-Za-z0-9]+_\d+$} [$inst getName] -> group
            dict incr counts $group
        }
    }
    return $counts
}
set free_before [free_by_group $free]

# The nearest free spare of a master to x y
proc take_spare {master x y} {
    set best ""
    set best_distance 1e18
    foreach inst [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
        lassign [location $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $master left" }
    return [claim $master $best]
}
proc claim {master inst} {
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
    $inst setDoNotTouch 0
    return $inst
}

# NEW REGISTERS ON SPARE FLOPS
# Each new register takes a free spare flop of its unit's group, already on an ungated leaf of its clock and in
# a chain, so the clock tree and the chains stay as they are.
set register_groups {
    {^u_apb_regs\.} apb
    {^u_cfg_sync\.} sync
    {^g_lane\[(\d+)\]\.} lane
    {^u_vtx_out\.} vtx_*
}
set renamed {}
set register_lines {}
foreach register $eco_registers {
    lassign $register name master clock_port
    set group ""
    foreach {pattern unit} $register_groups {
        if {[regexp $pattern $name -> lane]} { set group [expr {$unit eq "lane" ? "lane$lane" : $unit}]; break }
    }
    if {$group eq ""} { error "no spare group for $name" }
    # The register has no place yet, so it takes the group's free flop of the lowest name.
    set flop_master [string map {DFFHQN SDFH} $master]
    set candidates {}
    foreach inst [expr {[dict exists $free $flop_master] ? [dict get $free $flop_master] : {}}] {
        if {[string match "spare_${group}_*" [$inst getName]]} { dict set candidates [$inst getName] $inst }
    }
    if {![dict size $candidates]} { error "no free $flop_master in spare group $group for $name" }
    set spare [claim $flop_master [dict get $candidates [lindex [lsort -dictionary [dict keys $candidates]] 0]]]
    dict set renamed $name [$spare getName]
    lappend register_lines "register $name [$spare getName]"
    puts "eco: [lindex $register_lines end]"
}

proc find_instance {block name} {
    if {[dict exists $::renamed $name]} { set name [dict get $::renamed $name] }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}
proc pin_net {block inst_name pin} {
    set iterm [[find_instance $block $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "pin $pin of $inst_name has no net" }
    return $net
}
# An input port feeds the logic through its port buffer, so new loads go behind it.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $name" }
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT"} { return $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}
proc resolve {block reference} {
    lassign $reference kind first second
    switch $kind {
        pin { return [pin_net $block $first $second] }
        port { return [port_net $block $first] }
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
            return $net
        }
    }
    error "unknown reference $reference"
}
proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}
set touched_nets {}

# GATES ON SPARE GATES
# Each gate is first put at the mean place of its fixed pins and of its neighbours in the cone, in rounds, and
# then takes the nearest free spare of its type.
proc reference_place {block reference} {
    lassign $reference kind first second
    switch $kind {
        pin { return [location [find_instance $block $first]] }
        port {
            set net [port_net $block $first]
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] } }
            lassign [[$block findBTerm $first] getFirstPinLocation] found x y
            return [list $x $y]
        }
    }
    return ""
}
set places {}
set fixed {}
set net_points {}
foreach gate $eco_gates {
    lassign $gate name master inputs outputs
    set points {}
    foreach {pin reference} [concat $inputs $outputs] {
        set point [reference_place $block $reference]
        if {$point ne ""} { lappend points $point }
    }
    dict set fixed $name $points
}
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] eq "pin"} {
        lassign $endpoint kind inst_name pin reference
        set point [location [find_instance $block $inst_name]]
    } else {
        lassign $endpoint kind port reference
        set point [reference_place $block [list port $port]]
    }
    if {[lindex $reference 0] eq "net"} { dict lappend net_points [lindex $reference 1] $point }
}
for {set round 0} {$round < 20} {incr round} {
    set net_places {}
    foreach gate $eco_gates {
        lassign $gate name master inputs outputs
        if {![dict exists $places $name]} continue
        foreach {pin reference} [concat $inputs $outputs] {
            if {[lindex $reference 0] eq "net"} { dict lappend net_places [lindex $reference 1] [dict get $places $name] }
        }
    }
    foreach gate $eco_gates {
        lassign $gate name master inputs outputs
        set points [dict get $fixed $name]
        foreach {pin reference} [concat $inputs $outputs] {
            if {[lindex $reference 0] ne "net"} continue
            set net_name [lindex $reference 1]
            if {[dict exists $net_points $net_name]} { lappend points {*}[dict get $net_points $net_name] }
            if {[dict exists $net_places $net_name]} { lappend points {*}[dict get $net_places $net_name] }
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

set used {}
set gate_lines {}
foreach gate $eco_gates {
    lassign $gate name master inputs outputs
    if {![dict exists $places $name]} { error "no place for $name" }
    set spare [take_spare $master {*}[dict get $places $name]]
    foreach {pin reference} [concat $inputs $outputs] {
        connect [$spare findITerm $pin] [resolve $block $reference]
    }
    lappend used $spare
    lappend gate_lines "gate $name [$spare getName]"
}

# ENDPOINTS
# Each changed endpoint leaves its old driver, which stays in place, and joins the cone. A changed output port
# keeps its port buffer, whose input takes the new cone.
set displaced {}
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] eq "pin"} {
        lassign $endpoint kind inst_name pin reference
        set inst [find_instance $block $inst_name]
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin]
    } else {
        lassign $endpoint kind port reference
        set port_net [port_net $block $port]
        set iterm ""
        foreach candidate [$port_net getITerms] {
            if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
                set iterm [[$candidate getInst] findITerm A]
            }
        }
        if {$iterm eq ""} { error "output $port has no port buffer to take the new cone" }
    }
    set old_net [$iterm getNet]
    connect $iterm [resolve $block $reference]
    if {$old_net eq "NULL"} continue
    set loaded [expr {[llength [$old_net getBTerms]] > 0}]
    foreach load [$old_net getITerms] { if {[$load isInputSignal]} { set loaded 1 } }
    if {!$loaded} {
        foreach driver [$old_net getITerms] {
            if {[$driver isOutputSignal] && ![string match spare_*_tie_* [[$driver getInst] getName]]} {
                lappend displaced [[$driver getInst] getName]
            }
        }
    }
}
puts "eco: [llength $used] spare gates and [dict size $renamed] spare flops used, [llength $displaced] drivers left open"
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The detailed router keeps every other wire.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing
set timing_global [timing_lines global_route]
write_db $::env(BUILD)/eco_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"
check_placement -verbose
write_db $::env(BUILD)/fill.odb

# EXTRACTION
extract_parasitics -ext_model_file $extraction_rules
foreach corner $corners {
    write_spef $::env(BUILD)/$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD)/$corner.spef
}
set timing_after [timing_lines eco]
set antennas [check_antennas]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $electrical

# Hold and setup at the endpoints of the change
set endpoint_slack {}
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] ne "pin"} continue
    lassign $endpoint kind inst_name pin
    set full_name "[plain [[find_instance $block $inst_name] getName]]/$pin"
    set pin_object [get_pins -quiet $full_name]
    if {![llength $pin_object]} { error "no timing pin $full_name" }
    foreach {corner side} {slow max fast min} {
        set paths [find_timing_paths -scenes $corner -path_delay $side -to $pin_object]
        if {![llength $paths]} continue
        dict set endpoint_slack $full_name $side [get_property [lindex $paths 0] slack]
    }
}
set worst_hold 1e9
set worst_setup 1e9
dict for {name slacks} $endpoint_slack {
    if {[dict exists $slacks min]} { set worst_hold [expr {min($worst_hold, [dict get $slacks min])}] }
    if {[dict exists $slacks max]} { set worst_setup [expr {min($worst_setup, [dict get $slacks max])}] }
}

# SUMMARY
# Cells are counted as in the final timing report, without fill, taps and macros.
set cells_after [counted_cells $block]
set added {}
set moved {}
set resized {}
set removed {}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed "$name [lindex $before 0]"
        continue
    }
    set after [dict get $cells_after $name]
    if {[lindex $after 0] ne [lindex $before 0]} { lappend resized $name }
    if {[lrange $after 1 end] ne [lrange $before 1 end]} { lappend moved $name }
}
dict for {name after} $cells_after {
    if {![dict exists $cells_before $name]} { lappend added $name }
}
set free_after [free_by_group $free]

set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_moved [llength $moved]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_removed [llength $removed]"
puts $summary "spare_gates_used [llength $used]"
puts $summary "spare_flops_used [dict size $renamed]"
puts $summary "drivers_left_open [llength $displaced]"
puts $summary "nets_rerouted [dict size $touched_nets]"
foreach line [concat $timing_before $timing_after] { puts $summary $line }
puts $summary [format "change_endpoints %d setup_wns_ps %.1f hold_wns_ps %.1f" [dict size $endpoint_slack] $worst_setup $worst_hold]
puts $summary "detailed_route_violations $violations"
puts $summary "antenna_violations $antennas"
dict for {group count} $free_before {
    set left [expr {[dict exists $free_after $group] ? [dict get $free_after $group] : 0}]
    puts $summary "spares $group used [expr {$count - $left}] left $left"
}
foreach line [concat $register_lines $gate_lines] { puts $summary $line }
foreach name $displaced { puts $summary "open [plain $name]" }
foreach name [concat $added $moved $resized] { puts $summary "changed [plain $name]" }
foreach line $removed { puts $summary "removed $line" }
close $summary

if {$violations > 0} { error "detailed route left $violations violations" }
if {[llength [concat $added $moved $resized $removed]]} { error "the change added, moved, resized or removed cells" }
foreach line $timing_after {
    if {[lindex $line 3] < 0 || [lindex $line 7] < 0} { error "the change misses timing: $line" }
}
if {$worst_hold < $::env(HOLD_MARGIN)} { error "an endpoint of the change has $worst_hold ps of hold, under $::env(HOLD_MARGIN)" }
