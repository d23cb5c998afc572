# ROUTED REPAIR BY VT SWAP
# A speed grade's last stage on the routed, filled layout, with the route stage's parasitics of both corners.
# Setup endpoints at SS that end under the setup margin get the cells of their worst path swapped to their SLVT
# twins, which have the same footprint and pins, so that no wire changes. Hold at FF is then held to the hold
# target: a swap that takes a hold path under it is taken back. The stage fails on a setup miss, a hold miss, an
# SLVT share over its limit, or a cell it cannot swap back. The fill is placed anew, as SLVT cells take SLVT fill
# beside them.
set load_db $::env(BUILD)/fill.odb
set corners {slow fast}
set ::clock_tree_built 1
set slvt_stage 1
source flow/setup.tcl
foreach corner $corners { read_spef -corner $corner $::env(BUILD)/$corner.spef }
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

set setup_margin $::env(SETUP_MARGIN)
set hold_target $::env(HOLD_MARGIN)
set share_max $::env(SLVT_SHARE_MAX)
set rounds $::env(VT_REPAIR_ROUNDS)

# WHICH CELLS MAY TAKE SLVT
# Combinational data cells only. Never: registers, clock gates and the clock tree, which would move the clock and
# the hold of every path they start; hold buffers, which are there to be slow; spares and tie cells, which the
# ECO revision's plan keeps in RVT; fill, taps and macros.
proc slvt_twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return "" }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} { return "" }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|TAP|DECAP)} $base]} { return "" }
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [string match hold* [$inst getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return "" }
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

# Standard cells without fill, taps, decaps and macros, by the SLVT share check's own rule (scripts/vt_class.tcl)
source scripts/vt_class.tcl
proc counted_cells {} {
    set counts [dict create all 0 SL 0]
    foreach inst [$::block getInsts] {
        set vt [vt_class $inst]
        if {$vt ni {SL L R}} continue
        dict incr counts all
        if {$vt eq "SL"} { dict incr counts SL }
    }
    return $counts
}

proc worst {side} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "no $side path to judge" }
    return [get_property [lindex $paths 0] slack]
}

# Instances on the data part of a path, start and end registers left out by the rules above
proc path_instances {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [lsearch -exact $found $inst] < 0} { lappend found $inst }
    }
    return $found
}

set summary [open $reports/vt_repair_summary.txt w]
set start_setup [worst max]
set start_hold [worst min]
puts $summary [format "before setup_wns_ps %.1f hold_wns_ps %.1f" $start_setup $start_hold]

# SWAP ROUNDS
# Each round takes every endpoint under the margin and swaps the cells of its worst path.
set swapped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max $setup_margin -group_path_count 2000 \
                   -endpoint_path_count 1]
    if {![llength $paths]} break
    set count 0
    foreach path $paths {
        foreach inst [path_instances $path] {
            set twin [slvt_twin $inst]
            if {$twin eq ""} continue
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
            incr count
        }
    }
    puts "vt_repair: round $round, [llength $paths] endpoints under $setup_margin ps, $count cells swapped"
    puts $summary [format "round %d endpoints %d swapped %d setup_wns_ps %.1f" $round [llength $paths] $count [worst max]]
    if {!$count} break
}

# HOLD
# A swapped cell on a hold path under the target goes back to its own flavour.
set restored {}
set hold_paths [find_timing_paths -path_delay min -sort_by_slack -slack_max $hold_target -group_path_count 2000 \
                    -endpoint_path_count 1]
foreach path $hold_paths {
    set reason ""
    foreach inst [path_instances $path] {
        set name [$inst getName]
        if {![dict exists $swapped $name]} continue
        set master [[ord::get_db] findMaster [dict get $swapped $name]]
        if {$master eq "NULL"} { error "no master [dict get $swapped $name] to restore $name" }
        if {$reason eq ""} {
            set reason [format "endpoint %s hold_slack_ps %.1f" [get_full_name [get_property $path endpoint]] \
                            [get_property $path slack]]
        }
        $inst swapMaster $master
        dict unset swapped $name
        lappend restored "restore $name [$master getName] $reason"
    }
}

# FILL
# The fill beside a swapped cell must be of its flavour, so all fill is placed again. Fill has no signal pins.
remove_fillers
filler_placement $::env(VT_REPAIR_FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
set end_setup [worst max]
set end_hold [worst min]
set counts [counted_cells]
set share [expr {100.0 * [dict get $counts SL] / [dict get $counts all]}]
puts $summary [format "after setup_wns_ps %.1f hold_wns_ps %.1f" $end_setup $end_hold]
puts $summary [format "slvt_cells %d of %d share_pct %.2f swapped %d restored %d" [dict get $counts SL] \
                   [dict get $counts all] $share [dict size $swapped] [llength $restored]]
foreach name [lsort [dict keys $swapped]] {
    puts $summary "swap $name [dict get $swapped $name] -> [[[$block findInst $name] getMaster] getName]"
}
foreach line $restored { puts $summary $line }
close $summary
puts "vt_repair: setup [format %.1f $end_setup] ps, hold [format %.1f $end_hold] ps, [dict size $swapped] cells in SLVT ([format %.2f $share]%)"
write_db $::env(BUILD)/repair.odb
if {$end_setup < 0} { error "setup misses by [format %.1f [expr {-$end_setup}]] ps after the Vt swap" }
if {$end_hold < $hold_target} { error "hold ends at [format %.1f $end_hold] ps, under the $hold_target ps target" }
if {$share > 100.0 * $share_max} { error "SLVT share [format %.2f $share]% is over [expr {100.0 * $share_max}]%" }
