set load_db $::env(ECO_BASE_DB)
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

source flow/eco_procs.tcl

# BASE REVISION
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_BASE_BUILD)/$corner.spef
}
set timing_before [timing_lines base]
set cells_before [counted_cells $block]

# EDITS
# scripts/eco_cones.py compares the base and the new synthesized netlist endpoint by endpoint, on the same random
# patterns at the registers, ports and macros of both. The cones of the endpoints that differ are cut at base nets
# of equal value and mapped onto the spare types. The equivalence checks then prove the result.
source $::env(ECO_EDITS)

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
proc nearest_spare {master x y} {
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
    return $best
}
# A change gate takes the nearest free spare of its type to its place, within the plan's group spacing.
set spare_reach [spare_group_spacing $block]
set farthest_spare 0.0
proc take_spare {master x y} {
    set best [nearest_spare $master $x $y]
    if {$best eq ""} { error "no free spare $master left" }
    lassign [location $best] spare_x spare_y
    set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / 1000.0}]
    if {$distance > $::spare_reach} {
        error [format "the nearest free %s lies %.1f um from its gate's place, beyond the spare plan's group spacing of %.1f um" \
                   $master $distance $::spare_reach]
    }
    set ::farthest_spare [expr {max($::farthest_spare, $distance)}]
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
# TAPS
# A cut net may come from any driver of the base layout that the cone script proved equal to it, in that script's
# order, and the first one standing is taken. Drivers missing from the database are skipped.
set change_top [lsearch $layer_order $::env(ECO_TOP_LAYER)]
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] }
    }
    return ""
}
proc driver_slack {net} {
    set pin [driver_pin $net]
    if {$pin eq ""} { return 1e9 }
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
set chosen {}
set tap_lines {}
proc choose {block reference} {
    if {[dict exists $::chosen $reference]} { return [dict get $::chosen $reference] }
    set index 0
    foreach choice [lrange $reference 1 end] {
        incr index
        if {[catch {resolve $block $choice} net]} continue
        dict set ::chosen $reference $choice
        lappend ::tap_lines [format "tap %s slack_ps %.1f top %s choice %d of %d" $choice [driver_slack $net] \
                                 [lindex $::layer_order [top_layer $net]] $index [expr {[llength $reference] - 1}]]
        return $choice
    }
    error "no driver of [lrange $reference 1 end] is in the layout"
}
proc resolve {block reference} {
    lassign $reference kind first second
    switch $kind {
        any { return [resolve $block [choose $block $reference]] }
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
        any { return [reference_place $block [choose $block $reference]] }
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
set tap_slack {}
set tap_loads {}
foreach gate $eco_gates {
    lassign $gate name master inputs outputs
    if {![dict exists $places $name]} { error "no place for $name" }
    set spare [take_spare $master {*}[dict get $places $name]]
    foreach {pin reference} $inputs {
        set net [resolve $block $reference]
        if {[lindex $reference 0] ne "net"} {
            if {![dict exists $tap_slack [$net getName]]} { dict set tap_slack [$net getName] [driver_slack $net] }
            dict lappend tap_loads [$net getName] [$spare findITerm $pin]
        }
        connect [$spare findITerm $pin] $net
    }
    foreach {pin reference} $outputs {
        connect [$spare findITerm $pin] [resolve $block $reference]
    }
    lappend used $spare
    lappend gate_lines "gate $name [$spare getName]"
}

# Manhattan reach in um from an instance to the farthest of some pins
proc reach {inst loads} {
    lassign [location $inst] x y
    set farthest 0
    foreach load $loads {
        lassign [location [$load getInst]] load_x load_y
        set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / 1000.0)}]
    }
    return $farthest
}
# Moves the loads of a net onto a claimed spare buffer, which the net then drives
proc hang_on_buffer {block net loads buffer prefix} {
    set buffer [claim [[$buffer getMaster] getName] $buffer]
    set branch [odb::dbNet_create $block "${prefix}_[$buffer getName]"]
    connect [$buffer findITerm A] $net
    connect [$buffer findITerm Y] $branch
    foreach load $loads { connect $load $branch }
    lappend ::used $buffer
}

# ISOLATED TAPS
# A new load costs its driver about 2 ps for each micron of new wire at SS (run 12). Where that would bring the
# driver's paths within 20 ps of the base revision's worst slack, the new loads hang on a spare buffer next to it.
set base_worst [lindex [lsearch -inline $timing_before "base slow *"] 3]
set isolation_lines {}
dict for {net_name loads} $tap_loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} continue
    lassign [location $driver] driver_x driver_y
    set reach [reach $driver $loads]
    set slack [dict get $tap_slack $net_name]
    if {$slack - 2.0 * $reach >= $base_worst + 20.0} continue

    # The buffer's own wire costs the driver too, so a buffer farther away than the loads is no gain.
    set buffer ""
    foreach master {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {
        set candidate [nearest_spare $master $driver_x $driver_y]
        if {$candidate ne ""} { set buffer $candidate; break }
    }
    if {$buffer eq ""} { error "no free spare buffer to isolate the tap on $net_name" }
    set buffer_reach [reach $driver [list [$buffer findITerm A]]]
    if {$buffer_reach >= $reach} {
        lappend isolation_lines [format "direct %s slack_ps %.1f reach_um %.1f nearest buffer at %.1f um" \
                                     [plain $net_name] $slack $reach $buffer_reach]
        continue
    }
    hang_on_buffer $block $net $loads $buffer eco_net_tap
    lappend isolation_lines [format "isolated %s slack_ps %.1f reach_um %.1f buffer %s at %.1f um" [plain $net_name] \
                                 $slack $reach [$buffer getName] $buffer_reach]
    puts "eco: [lindex $isolation_lines end]"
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
# LONG NETS OF WEAK SPARES
# An x1 spare that drives loads far apart can break the slew limit at SS (four inputs at 341 ps of 320 in run 19).
# Its loads then hang on the nearest free spare buffer, where that stands well inside their reach.
foreach spare [lsort [lmap spare $used { $spare getName }]] {
    set spare [$block findInst $spare]
    if {![string match *x1_ASAP7* [[$spare getMaster] getName]]} continue
    set net NULL
    foreach iterm [$spare getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
    set reach [reach $spare $loads]
    if {$reach <= $::env(ECO_DRIVE_REACH)} continue
    lassign [location $spare] driver_x driver_y
    set buffer [nearest_spare BUFx2_ASAP7_75t_R $driver_x $driver_y]
    if {$buffer eq ""} continue
    set buffer_reach [reach $spare [list [$buffer findITerm A]]]
    if {$buffer_reach >= $reach / 2} continue
    hang_on_buffer $block $net $loads $buffer eco_net_drive
    lappend isolation_lines [format "driven %s by %s reach_um %.1f buffer %s at %.1f um" [plain [$net getName]] \
                                 [$spare getName] $reach [$buffer getName] $buffer_reach]
    puts "eco: [lindex $isolation_lines end]"
}

# HOLD AT THE CHANGE'S ENDPOINTS
# Each register input of the change is timed at FF with every net estimated from placement. One under HOLD_MARGIN
# and a guard of ECO_HOLD_GUARD takes the nearest free spare hold buffer (HB1xp67, else BUFx2, within the spare
# plan's group spacing) ahead of it and is timed again, up to four buffers; still short after that, or with no
# buffer within that spacing, the stage stops. flow/eco_finish.tcl checks HOLD_MARGIN
# again on the routed result. The guard covers the estimate's error: the block's worst input was estimated at
# 40.9 ps and routed at 37.4 (run 21).
set hold_lines {}
estimate_parasitics -placement
proc endpoint_hold {pin_name} {
    set paths [find_timing_paths -scenes fast -path_delay min -to [get_pins $pin_name]]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}
set hold_estimate 1e9
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] ne "pin"} continue
    lassign $endpoint kind inst_name pin
    set inst [find_instance $block $inst_name]
    set pin_name "[plain [$inst getName]]/$pin"
    for {set count 0} {1} {incr count} {
        set slack [endpoint_hold $pin_name]
        if {$count == 0} { set hold_estimate [expr {min($hold_estimate, $slack)}] }
        if {$slack >= $::env(HOLD_MARGIN) + $::env(ECO_HOLD_GUARD)} break
        if {$count == 4} { error "$pin_name keeps $slack ps of hold at FF behind four spare buffers" }
        lassign [location $inst] x y
        set buffer ""
        foreach master {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
            set buffer [nearest_spare $master $x $y]
            if {$buffer ne "" && [reach $inst [list [$buffer findITerm A]]] <= $spare_reach} break
            set buffer ""
        }
        if {$buffer eq ""} {
            error [format "no free spare buffer within the group spacing of %.1f um for the hold of %s (%s ps)" \
                       $spare_reach $pin_name $slack]
        }
        hang_on_buffer $block [[$inst findITerm $pin] getNet] [list [$inst findITerm $pin]] $buffer eco_net_hold
        lappend hold_lines [format "hold %s slack_ps %.1f buffer %s at %.1f um" $pin_name $slack [$buffer getName] \
                                [reach $inst [list [$buffer findITerm A]]]]
        puts "eco: [lindex $hold_lines end]"
        estimate_parasitics -placement
    }
}

puts [format "eco: worst hold of the change's register inputs at FF before hold buffers, estimated: %.1f ps" $hold_estimate]
puts "eco: [llength $used] spare gates and [dict size $renamed] spare flops used, [llength $displaced] drivers left open"
global_connect

# HAND-OFF TO THE HELD ROUTE
# Only the nets whose pins changed lose their wires. flow/eco_route.tcl routes them with every other net held. The
# highest layer of their base wiring is the highest layer that the change alters besides its own.
set rerouted_top 1
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set rerouted_top [expr {max($rerouted_top, [top_layer $net])}]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $::env(BUILD)/eco_edit.def
set stream [open $::env(BUILD)/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { if {[$block findNet $name] ne "NULL"} { puts $stream $name } }
close $stream

set stream [open $::env(BUILD)/eco_state.tcl w]
foreach name {timing_before cells_before free_before renamed register_lines gate_lines tap_lines isolation_lines hold_lines displaced
              touched_nets} {
    puts $stream [list set $name [set $name]]
}
puts $stream [list set spares_used [llength $used]]
puts $stream [list set spare_reach_line [format "spare_reach group_spacing_um %.1f farthest_gate_um %.1f" $spare_reach $farthest_spare]]
# Every spare that the change took (gates, buffers and flops), for the summary, the picture and the floorplan check
puts $stream [list set taken [lsort [concat [lmap spare $used { $spare getName }] [dict values $renamed]]]]
puts $stream [list set rerouted_top_layer [lindex $layer_order $rerouted_top]]
puts $stream [list set free_after [free_by_group $free]]
close $stream

# The change's own wiring may use every layer up to the highest one that the rerouted nets already alter, since
# that shares no fewer masks and the upper layers carry long new nets with less resistance.
set stream [open $::env(BUILD)/eco_top_layer.txt w]
puts $stream [lindex $layer_order [expr {max($change_top, $rerouted_top)}]]
close $stream
