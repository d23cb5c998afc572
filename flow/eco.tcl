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
# The fillers go so that the new cells find room, and the router follows every edit from here on.
remove_fillers
global_route -start_incremental

# EDITS
# scripts/eco_cones.py compares the base and the new synthesized netlist endpoint by endpoint, register inputs,
# macro inputs and output ports alike, on the same random patterns at the leaves of both. The endpoints that
# differ, and those of the new registers, get their fan-in cones from the new netlist, down to register outputs,
# macro outputs, input ports and constants. The equivalence checks then prove that no other endpoint changed.
source $::env(ECO_EDITS)

proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}
proc pin_net {block inst_name pin} {
    set iterm [[find_instance $block $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_net_[string map {\[ _ \] _ . _ $ _} $inst_name]_$pin"]
        $iterm connect $net
        dict set ::touched_nets [$net getName] 1
    }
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
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}
set touched_nets {}
set new_cells {}

# New registers are scan flops with QN only, as the scan swap makes them.
foreach register $eco_registers {
    lassign $register name master clock_port
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([LRS]L?)$} $master -> drive flavour]} { error "$name: no scan twin for $master" }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $scan_master [string map {\[ \\\[ \] \\\]} $name]]
    dict set new_registers [$inst getName] $clock_port
    lappend new_cells $inst
}
foreach gate $eco_gates {
    lassign $gate name master inputs outputs
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot make $name of $master" }
    foreach {pin reference} [concat $inputs $outputs] {
        connect [$inst findITerm $pin] [resolve $block $reference]
    }
    lappend new_cells $inst
}

# ENDPOINTS
# A changed output port keeps its port buffer, whose input takes the new cone.
set old_drivers {}
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] eq "pin"} {
        lassign $endpoint kind inst_name pin reference
        set iterm [[find_instance $block $inst_name] findITerm $pin]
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
    if {$old_net ne "NULL"} {
        foreach candidate [$old_net getITerms] {
            if {[$candidate isOutputSignal]} { lappend old_drivers [[$candidate getInst] getName] }
        }
    }
    connect $iterm [resolve $block $reference]
}

# SWEEP
# Gates, buffers and ties that drive nothing any more go, back to the registers, macros and ports.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] { if {[$load isInputSignal]} { return 0 } }
    }
    return 1
}
set removed_cells {}
set pending $old_drivers
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || ![drives_nothing $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] 1
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    dict set removed_cells $name [$master getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend pending [[$iterm getInst] getName] }
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
puts "eco: [llength $new_cells] cells added, [dict size $removed_cells] removed"

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register takes the clock leaf that most of its neighbours share, provided it reaches the clock port
# through buffers and inverters alone, and joins the scan chain next to a flop on that leaf.
set neighbour_stems {
    u_fit.saturate {weight[}
    u_cfg_sync.saturate_enable {zwin[ twin[}
    u_apb_regs.saturate_enable {zwin[ twin[}
}
proc plain {name} { return [string map {\\ {}} $name] }
proc neighbours {block name} {
    set plain_name [plain $name]
    foreach {register stems} $::neighbour_stems {
        set at [string first "$register\$" $plain_name]
        if {$at < 0 || ($at > 0 && [string index $plain_name [expr {$at - 1}]] ne ".")} continue
        set unit [string range $plain_name 0 [expr {$at + [string last . $register]}]]
        set found {}
        foreach inst [$block getInsts] {
            set other [plain [$inst getName]]
            if {[string first $unit $other] != 0} continue
            foreach stem $stems {
                if {[string first $stem [string range $other [string length $unit] end]] == 0} { lappend found $inst }
            }
        }
        return $found
    }
    error "no neighbours given for $name"
}
proc reaches_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {int($x / [llength $insts])}] [expr {int($y / [llength $insts])}]]
}

set clock_lines {}
dict for {name clock_port} $new_registers {
    set register [$block findInst $name]
    set leaves {}
    foreach neighbour [neighbours $block $name] {
        set net [[$neighbour findITerm CLK] getNet]
        if {$net ne "NULL" && [reaches_port $net $clock_port]} { dict lappend leaves [$net getName] $neighbour }
    }
    if {![dict size $leaves]} { error "no ungated $clock_port leaf among the neighbours of $name" }
    set leaf ""
    dict for {net members} $leaves {
        if {$leaf eq "" || [llength $members] > [llength [dict get $leaves $leaf]]} { set leaf $net }
    }
    set leaf_net [$block findNet $leaf]
    connect [$register findITerm CLK] $leaf_net
    lassign [centre [dict get $leaves $leaf]] x y
    $register setLocation $x $y
    $register setPlacementStatus PLACED

    # Scan: the nearest flop on the same leaf gives up its scan input and scan enable to the new register.
    set next ""
    set best 1e18
    foreach iterm [$leaf_net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $register || [dict exists $new_registers [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best} {
            set next $inst
            set best $distance
        }
    }
    if {$next eq ""} { error "no scan flop on $leaf for $name" }
    set scan_in [[$next findITerm SI] getNet]
    connect [$register findITerm SI] $scan_in
    connect [$register findITerm SE] [[$next findITerm SE] getNet]
    set scan_out [[$register findITerm QN] getNet]
    if {$scan_out eq "NULL"} {
        set scan_out [odb::dbNet_create $block "[string map {\\ {} \[ _ \] _ . _ \$ _} $name]_scan"]
        connect [$register findITerm QN] $scan_out
    }
    connect [$next findITerm SI] $scan_out
    lappend clock_lines "clock [plain $name] $leaf scan_before [plain [$next getName]]"
    puts "eco: [lindex $clock_lines end]"
}
global_connect

# Only the cells of the change move: every other placed cell is locked around the legalization.
proc place_new_cells {block new_names} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# PLACEMENT
# Each gate starts at the mean place of the pins it connects to, new cells following each other in a few rounds,
# and is then legalized with every other cell locked.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    return [$inst getLocation]
}
set new_gates [lrange $new_cells [dict size $new_registers] end]
set register_places [centre [lrange $new_cells 0 [expr {[dict size $new_registers] - 1}]]]
foreach gate $new_gates { $gate setLocation {*}$register_places }
for {set round 0} {$round < 20} {incr round} {
    foreach gate $new_gates {
        set places {}
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $gate} { lappend places [pin_place $other] }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} { lappend places [list $x $y] }
            }
        }
        if {![llength $places]} continue
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        $gate setLocation [expr {int($x / [llength $places])}] [expr {int($y / [llength $places])}]
    }
}
foreach gate $new_gates { $gate setPlacementStatus PLACED }

set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
place_new_cells $block $new_names
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires. The detailed router keeps every other wire.
proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
destroy_wires $block [dict keys $touched_nets]
global_route -end_incremental
estimate_parasitics -global_routing
set timing_global [timing_lines global_route]

# REPAIR OF THE CHANGE
# Repair may touch only the new cells and the nets whose pins changed, clock nets aside: everything else is held
# for the while. Its buffers are legalized like the other new cells.
proc hold_unchanged {block free_cells free_nets} {
    set held {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && ![dict exists $free_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial]} continue
        if {[dict exists $free_nets [$net getName]] && [$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}
proc net_names {block} {
    set names {}
    foreach net [$block getNets] { dict set names [$net getName] 1 }
    return $names
}

set nets_before_repair [net_names $block]
global_route -start_incremental
set held [hold_unchanged $block $new_names $touched_nets]
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach object $held { $object setDoNotTouch 0 }

set repair_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" || [$inst getPlacementStatus] eq "NONE"} {
        if {![dict exists $cells_before [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
            lappend repair_cells $inst
            dict set new_names [$inst getName] 1
        }
    }
}
foreach name [dict keys [net_names $block]] {
    if {![dict exists $nets_before_repair $name]} { dict set touched_nets $name 1 }
}
puts "eco: repair added [llength $repair_cells] cells"
place_new_cells $block $new_names
destroy_wires $block [dict keys $touched_nets]
global_route -end_incremental
estimate_parasitics -global_routing
set timing_repaired [timing_lines repaired]
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(BUILD)/eco_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"
write_db $::env(BUILD)/route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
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
set changed_cells [expr {[llength $added] + [llength $moved] + [llength $resized]}]

set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_moved [llength $moved]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_changed $changed_cells"
puts $summary "nets_rerouted [dict size $touched_nets]"
foreach line [concat $timing_before $timing_after] { puts $summary $line }
puts $summary "detailed_route_violations $violations"
puts $summary "antenna_violations $antennas"
foreach line $clock_lines { puts $summary $line }
foreach line $removed { puts $summary "removed $line" }
foreach name $moved { puts $summary "moved [plain $name]" }
foreach name $resized { puts $summary "resized [plain $name]" }
close $summary

if {$violations > 0} { error "detailed route left $violations violations" }
if {$changed_cells > $::env(ECO_CELLS_MAX)} { error "$changed_cells cells added, moved or resized, over $::env(ECO_CELLS_MAX)" }
foreach line $timing_after {
    if {[lindex $line 3] < 0 || [lindex $line 7] < 0} { error "the change misses timing: $line" }
}
