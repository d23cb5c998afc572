read_db $::env(CHECK_DB)

# A bad input from tests/cases edits the design before it is checked.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "floorplan case [file tail $::env(CHECK_CASE)] applied"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set failures 0

# An ECO revision's routed database (CHECK_ECO_STATE names the ECO stage's state file): the spares that the change
# took are exempt from the tie rule, and fill cells do not count toward the placed utilization.
set eco_used {}
set eco_check [expr {[info exists ::env(CHECK_ECO_STATE)] && $::env(CHECK_ECO_STATE) ne ""}]
if {$eco_check} {
    namespace eval eco_state { source $::env(CHECK_ECO_STATE) }
    if {![info exists eco_state::taken] || ![llength $eco_state::taken]} { error "no spares taken in $::env(CHECK_ECO_STATE)" }
    foreach name $eco_state::taken { dict set eco_used $name 1 }
    puts "floorplan ECO revision: [dict size $eco_used] spares taken by the change"
}

proc verdict {name faults detail} {
    global failures
    if {[llength $faults]} {
        incr failures
        puts [format "floorplan %-18s FAIL  %d: %s" $name [llength $faults] [join [lrange $faults 0 7] "; "]]
    } else {
        puts [format "floorplan %-18s PASS  %s" $name $detail]
    }
}
proc microns {value} { ord::dbu_to_microns $value }
proc box_microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value } }
proc near {a b {tolerance 0.06}} { expr {abs($a - $b) <= $tolerance} }

lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# OUTLINE AND UTILIZATION
set faults {}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.05} { lappend faults [format "aspect %.3f, not %s" $aspect $::env(CORE_ASPECT)] }
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$eco_check && [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set sized_for $::env(CORE_CELL_AREA)
if {$sized_for eq ""} {
    set figures [open $::env(SYNTH_DIR)/figures.txt]
    set sized_for [dict get [read $figures] cell_area_um2]
    close $figures
}
set planned [expr {($sized_for + $macro_area) / ($core_width * $core_height)}]
if {abs($planned - $::env(CORE_UTILIZATION)) > 0.02} {
    lappend faults [format "core sized for %.1f%%, not %.0f%%" [expr {100 * $planned}] [expr {100 * $::env(CORE_UTILIZATION)}]]
}
if {$utilization > $::env(PLACE_UTILIZATION_MAX)} {
    lappend faults [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(PLACE_UTILIZATION_MAX)}]]
}
verdict utilization $faults [format "core %.2f x %.2f um, sized for %.1f%%, placed %.1f%% (cells, taps and macros)" \
                                $core_width $core_height [expr {100 * $planned}] [expr {100 * $utilization}]]

# MACROS
# Lane L owns the slice [L, L+1) x width/lanes. Track stores on the north edge, parent array and accumulator on
# the south edge; raw store and parent array MY at the slice's west side, the others R0 at its east side. A store of
# the 32-bit memory derivative is two halves, u_lo at the whole macro's place and u_hi MACRO_PAIR_GAP (up to a site
# more) further into the slice, in the same orientation.
set rules {
    u_raw_store    {edge north side west orient MY}
    u_sorted_store {edge north side east orient R0}
    u_parent       {edge south side west orient MY}
    u_accum        {edge south side east orient R0}
}
set faults {}
set lanes {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} { lappend faults "$name: no lane"; continue }
    set role ""
    set half whole
    dict for {candidate rule} $rules {
        if {[string match "*${candidate}\[./\]u_ram" $name]} { set role $candidate }
        if {[regexp "${candidate}\[./\](u_lo|u_hi)\[./\]u_ram\$" $name -> found_half]} {
            set role $candidate
            set half $found_half
        }
    }
    if {$role eq ""} { lappend faults "$name: no role"; continue }
    if {[dict exists $lanes $lane $role $half]} { lappend faults "$name: a second $role $half in lane $lane"; continue }
    dict set lanes $lane $role $half $inst
    lappend macros $inst
}
set lane_count [dict size $lanes]
if {$lane_count != $::env(LANES)} { lappend faults "$lane_count lanes, not $::env(LANES)" }
set slice_width [expr {$core_width / max($lane_count, 1)}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set obstruction_spacing [microns [lindex [[[ord::get_db_tech] findLayer M4] getV55SpacingTable] end end]]
dict for {lane roles} $lanes {
    if {[dict size $roles] != 4} { lappend faults "lane $lane has [dict size $roles] of the four roles" }
    set slice_left [expr {$core_left + $lane * $slice_width}]
    set slice_right [expr {$slice_left + $slice_width}]
    dict for {role halves} $roles {
        set rule [dict get $rules $role]
        if {[lsort [dict keys $halves]] ni {whole {u_hi u_lo}}} {
            lappend faults "lane $lane: $role is neither one macro nor the halves u_lo and u_hi"
            continue
        }
        if {[dict exists $halves u_hi]} {
            lassign [box_microns [[dict get $halves u_lo] getBBox]] lo_left - lo_right -
            lassign [box_microns [[dict get $halves u_hi] getBBox]] hi_left - hi_right -
            set gap [expr {[dict get $rule side] eq "west" ? $hi_left - $lo_right : $lo_left - $hi_right}]
            if {$gap < $::env(MACRO_PAIR_GAP) - 0.001 || $gap > $::env(MACRO_PAIR_GAP) + $site_width + 0.001} {
                lappend faults [format "lane %d %s: u_hi stands %.3f um from u_lo, not %s um further into the slice" \
                                    $lane $role $gap $::env(MACRO_PAIR_GAP)]
            }
        }
        dict for {half inst} $halves {
            lassign [box_microns [$inst getBBox]] left bottom right top
            set name [$inst getName]
            if {[$inst getOrient] ne [dict get $rule orient]} { lappend faults "$name is [$inst getOrient], not [dict get $rule orient]" }
            if {[dict get $rule edge] eq "north" && ![near $top $core_top]} { lappend faults "$name is not flush with the north edge" }
            if {[dict get $rule edge] eq "south" && ![near $bottom $core_bottom]} { lappend faults "$name is not flush with the south edge" }
            if {$half eq "u_hi"} continue
            if {[dict get $rule side] eq "west" && ![near $left $slice_left]} { lappend faults [format "%s is not at its slice's west side (%.2f, not %.2f)" $name $left $slice_left] }
            # An east macro with a slice beyond it stands up to one site more to the west, for the wide-metal spacing.
            set east_room [expr {$lane < $lane_count - 1 ? $site_width + $obstruction_spacing : 0.06}]
            if {[dict get $rule side] eq "east" && ($right > $slice_right + 0.001 || $right < $slice_right - $east_room)} {
                lappend faults [format "%s is not at its slice's east side (%.2f, not %.2f)" $name $right $slice_right]
            }
        }
    }
}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed" }
}
verdict macros $faults "[llength $macros] macros for [expr {4 * $lane_count}] roles in $lane_count slices of [format %.2f $slice_width] um, by role and orientation"

# KEEP-OUTS
lassign $::env(MACRO_HALO) halo_x halo_y
set faults {}
set keepouts [lmap inst $macros {
    lassign [box_microns [$inst getBBox]] left bottom right top
    list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}] [$inst getName]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] left bottom right top
    foreach keepout $keepouts {
        lassign $keepout keep_left keep_bottom keep_right keep_top owner
        if {$left < $keep_right - 0.001 && $keep_left < $right - 0.001 && $bottom < $keep_top - 0.001 && $keep_bottom < $top - 0.001} {
            lappend faults "[$inst getName] in the halo of $owner"
        }
    }
}
verdict keepouts $faults "no cell within $halo_x x $halo_y um of a macro"

# PINS
# The centre band lies between the south macros' tops and the north macros' bottoms, less the halo. The south
# channels lie between each lane's parent array and accumulator, the near half u_hi of a store in halves.
set band_bottom $core_bottom
set band_top $core_top
set channels {}
dict for {lane roles} $lanes {
    foreach role {u_parent u_accum u_raw_store u_sorted_store} {
        if {![dict exists $roles $role]} continue
        set halves [dict get $roles $role]
        set near [dict get $halves [expr {[dict exists $halves u_hi] ? "u_hi" : "whole"}]]
        lassign [box_microns [$near getBBox]] left bottom right top
        if {$role in {u_parent u_accum}} { set band_bottom [expr {max($band_bottom, $top)}] } else { set band_top [expr {min($band_top, $bottom)}] }
        if {$role eq "u_parent"} { dict set channels $lane left $right }
        if {$role eq "u_accum"} { dict set channels $lane right $left }
    }
}
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend faults "$name has no pin"; continue }
    lassign [box_microns [lindex [[lindex $pins 0] getBoxes] 0]] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    if {[string match trk_* $name]} {
        if {![near $left $die_left] || $y < $band_bottom || $y > $band_top} { lappend faults [format "%s at %.2f %.2f, not west in the band" $name $x $y] }
    } elseif {[string match vtx_* $name]} {
        if {![near $right $die_right] || $y < $band_bottom || $y > $band_top} { lappend faults [format "%s at %.2f %.2f, not east in the band" $name $x $y] }
    } else {
        set inside 0
        dict for {lane channel} $channels {
            if {$x > [dict get $channel left] && $x < [dict get $channel right]} { set inside 1 }
        }
        if {![near $bottom $die_bottom] || !$inside} { lappend faults [format "%s at %.2f %.2f, not south in a channel" $name $x $y] }
    }
}
verdict pins $faults [format "%d pins: track west and vertex east within %.2f to %.2f um, the rest in the south channels" \
                          $counted $band_bottom $band_top]

# SCAN CHAINS
# Eight chains from scan_in[i] to scan_out[i], SI fed from the previous QN: 0 to 6 on core_clk, 7 on apb_clk.
# Every flop but the reset synchronizers' is a scan flop, and no chain ends on a synchronizer's first stage.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$candidate getInst] findITerm $pin]
                if {$input ne "NULL"} { set next $input; break }
            }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}
proc driver_flop {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm QN] ne "NULL"} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [llength [[$driver getMaster] getMTerms]] > 4} { return "" }
        set net [$input getNet]
    }
    return ""
}
# The scan flop whose SI the net reaches, through buffers and inverters that repairs put in
proc scan_load {net} {
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[[$iterm getMTerm] getName] eq "A" && [llength [[$inst getMaster] getMTerms]] == 4} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
        }
        set nets $further
    }
    return ""
}
proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [$net getBTerms] $port] >= 0} { return 1 }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" && [llength [[$inst getMaster] getMTerms]] == 4} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
        }
        set nets $further
    }
    return 0
}
set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set synchronizer [expr {[string match *u_core_reset_sync?* $name] || [string match *u_apb_reset_sync?* $name]}]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst 0
        if {$synchronizer} { lappend faults "reset synchronizer flop $name is scanned" }
    } elseif {[regexp {^(DFF|ASYNC_DFF|SDF)} $master] && !$synchronizer} {
        lappend faults "$name ($master) is not a scan flop"
    }
}
set chain_count 0
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    incr chain_count
    set expected [expr {$index < 7 ? "core_clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end [$block findBTerm "scan_out\[$index\]"]
    set length 0
    set last ""
    while {$net ne "NULL" && ![reaches_port $net $end]} {
        set next [scan_load $net]
        if {$next eq ""} { lappend faults "chain $index breaks at net [$net getName]"; break }
        if {![dict exists $scan_flops $next]} { lappend faults "chain $index reaches [$next getName], no scan flop"; break }
        if {[dict get $scan_flops $next]} { lappend faults "chain $index meets [$next getName] twice"; break }
        dict set scan_flops $next 1
        set domain [clock_source [$next findITerm CLK]]
        if {$domain ne $expected} { lappend faults "chain $index holds [$next getName] on '$domain', not $expected" }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$last ne ""} {
        set source [driver_flop [[$last findITerm D] getNet]]
        if {$source ne "" && [clock_source [$source findITerm CLK]] ne [clock_source [$last findITerm CLK]]} {
            lappend faults "chain $index ends on [$last getName], a synchronizer's first stage"
        }
    }
    lappend lengths $length
}
if {$chain_count != 8} { lappend faults "$chain_count chains, not 8" }
set loose [llength [lmap {inst seen} $scan_flops { if {$seen} continue; set inst }]]
if {$loose} { lappend faults "$loose scan flops on no chain" }
verdict scan_chains $faults "$chain_count chains of [join $lengths {, }] flops, domains apart"

# SPARE CELLS
# Each group holds the plan's count of each type, every input tied low by a tie cell and no output loaded (but
# for the spares that an ECO revision's change took). Spare
# flops sit on the root net of their clock, behind no clock gate, and close no chain. Group cells keep the plan's
# room from the macros, less 2 um that legalization may take, and each lane group lies near its sorted store's
# read-data pins.
source flow/spare_plan.tcl
set faults {}
set groups {}
set chain_ends {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { dict set chain_ends [[$iterm getInst] getName] 1 } }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [box_microns [$inst getBBox]] }
}
set closest 1e9
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([A-Za-z0-9]+)_(\d+)$} $name -> group type index]} continue
    if {$type eq "tie"} { set type $spare_tie }
    set master [[$inst getMaster] getName]
    if {$master ne "$type$spare_flavour"} { lappend faults "$name is a $master" }
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $type [microns $x] [microns $y]]
    if {$type eq $spare_tie || [dict exists $eco_used $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$type ne "SDFHx1" && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { lappend faults "$name drives [[$load getInst] getName]" }
                }
            }
            continue
        }
        if {![$iterm isInputSignal] || $pin in {SI SE CLK}} continue
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match "$spare_tie*" [[[$driver getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {!$tied} { lappend faults "$name/$pin is not tied low" }
    }
    if {$type eq "SDFHx1"} {
        set wanted [expr {$group eq "apb" ? "apb_clk" : "core_clk"}]
        set source [clock_source [$inst findITerm CLK]]
        if {$source ne $wanted} { lappend faults "$name clocked from '$source', not $wanted" }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    lappend faults "$name is behind clock gate [[$iterm getInst] getName]"
                }
            }
        }
        if {[dict exists $chain_ends $name]} { lappend faults "a chain ends on $name" }
    }
    if {![string match spread_* $group]} {
        lassign [box_microns [$inst getBBox]] cell_left cell_bottom cell_right cell_top
        foreach box $macro_boxes {
            lassign $box left bottom right top
            set dx [expr {max($left - $cell_right, $cell_left - $right, 0.0)}]
            set dy [expr {max($bottom - $cell_top, $cell_bottom - $top, 0.0)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $closest} { set closest $distance }
            if {$distance < $spare_macro_clearance - 2.0} { lappend faults [format "%s %.1f um from a macro" $name $distance] }
        }
    }
}

set spread 0
dict for {group members} $groups {
    if {[string match spread_* $group]} {
        set kind spread
        incr spread
    } elseif {[regexp {^lane\d$} $group]} {
        set kind lane
    } elseif {[regexp {^vtx_(west|east)$} $group]} {
        set kind vtx
    } else {
        set kind $group
    }
    if {![dict exists $spare_mix $kind]} {
        lappend faults "group $group is not in the plan"
        continue
    }
    set counts {}
    foreach member $members { dict incr counts [lindex $member 0] }
    dict for {type count} [dict get $spare_mix $kind] {
        set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        if {$found != $count} { lappend faults "group $group has $found $type, not $count" }
    }
}
foreach {group kind clock} $spare_groups {
    if {![dict exists $groups $group]} { lappend faults "no group $group" }
}
if {$spread < $::env(SPARE_SPREAD_MIN)} { lappend faults "$spread spread points, fewer than $::env(SPARE_SPREAD_MIN)" }

foreach lane [lsort -integer [dict keys $lanes]] {
    if {![dict exists $groups lane$lane]} continue
    set members [dict get $groups lane$lane]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    # The store's bit 26, in u_lo of a store in halves
    if {![dict exists $lanes $lane u_sorted_store]} { lappend faults "no sorted store in lane $lane"; continue }
    set halves [dict get $lanes $lane u_sorted_store]
    set half [expr {[dict exists $halves u_lo] ? "u_lo" : "whole"}]
    if {![dict exists $halves $half]} { lappend faults "no sorted store's read data in lane $lane"; continue }
    set store [dict get $halves $half]
    lassign [[$store findITerm "rd_out\[26\]"] getAvgXY] found pin_x pin_y
    set reach [expr {abs($centre_x - [microns $pin_x]) + abs($centre_y - [microns $pin_y])}]
    if {$reach > 40.0} { lappend faults [format "lane %d group %.1f um from its sorted store's read data" $lane $reach] }
}
verdict spare_cells $faults [format "%d groups, %d spread points, nearest to a macro %.1f um" [dict size $groups] $spread $closest]

# SPARE REACH OF AN ECO REVISION
# Each spare that the change took lies within the spare plan's group spacing (flow/eco_procs.tcl) of the mean place
# of the cells whose pins it shares a net with, tie cells and the clock and scan pins left out. A spare borrowed
# from farther away than the next group fails.
if {$eco_check} {
    source flow/eco_procs.tcl
    set faults {}
    set spacing [spare_group_spacing $block]
    set per_micron [$block getDbUnitsPerMicron]
    proc centre {inst per_micron} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $per_micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $per_micron}]]
    }
    set farthest 0.0
    foreach name [dict keys $eco_used] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend faults "no spare $name in the layout"; continue }
        lassign [centre $inst $per_micron] x y
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [string match spare_*_tie_* [$other_inst getName]]} continue
                lappend points [centre $other_inst $per_micron]
            }
        }
        if {![llength $points]} { lappend faults "$name connects no other cell"; continue }
        set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $spacing} {
            lappend faults [format "%s %.1f um from the pins it connects, beyond the group spacing of %.1f um" $name $distance $spacing]
        }
    }
    verdict spare_reach $faults [format "%d spares taken, farthest %.1f um from the pins it connects, group spacing %.1f um" \
                                     [dict size $eco_used] $farthest $spacing]
}

# ROUTING LAYERS
# Signals on M1 to M7; M8 and M9 carry supply only.
set tech [ord::get_db_tech]
set faults {}
proc layer_number {name} { regexp {M(\d+)} $name -> number; return $number }
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split $::env($setting) -] low high
    if {[layer_number $high] > 7} { lappend faults "$setting reaches $high" }
}
if {[layer_number $::env(SUPPLY_TOP_LAYER)] > 9} { lappend faults "supply reaches $::env(SUPPLY_TOP_LAYER)" }
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} continue
            set number [layer_number [$layer getName]]
            if {!$supply && $number > 7} { lappend faults "signal net [$net getName] on [$layer getName]" }
            if {$supply && $number > 9} { lappend faults "supply net [$net getName] on [$layer getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {[$bterm getSigType] ni {POWER GROUND} && $number > 7} { lappend faults "pin [$bterm getName] on M$number" }
        }
    }
}
verdict routing_layers $faults "signal $::env(SIGNAL_LAYERS), clock $::env(CLOCK_LAYERS), supply up to $::env(SUPPLY_TOP_LAYER)"

if {$failures} {
    puts "floorplan check FAILED: $failures"
    exit 1
}
