set load_db $::env(BUILD)/eco_routed.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_EDITS)
source $::env(BUILD)/eco_state.tcl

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
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_moved [llength $moved]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_removed [llength $removed]"
puts $summary "spare_gates_used $spares_used"
puts $summary "spare_flops_used [dict size $renamed]"
puts $summary "drivers_left_open [llength $displaced]"
puts $summary "nets_rerouted [dict size $touched_nets]"
foreach line [concat $timing_before $timing_after] { puts $summary $line }
puts $summary [format "change_endpoints %d setup_wns_ps %.1f hold_wns_ps %.1f" [dict size $endpoint_slack] $worst_setup $worst_hold]
puts $summary "antenna_violations $antennas"
puts $summary "rerouted_base_top_layer $rerouted_top_layer"
puts $summary $spare_reach_line
dict for {group count} $free_before {
    set left [expr {[dict exists $free_after $group] ? [dict get $free_after $group] : 0}]
    puts $summary "spares $group used [expr {$count - $left}] left $left"
}
foreach line [concat $register_lines $gate_lines $tap_lines $isolation_lines $hold_lines] { puts $summary $line }
foreach line $tap_lines {
    set pin [get_pins -quiet "[plain [lindex $line 2]]/[lindex $line 3]"]
    if {[llength $pin]} { puts $summary [format "tap_after %s/%s slack_ps %.1f" [plain [lindex $line 2]] [lindex $line 3] [get_property $pin slack_max]] }
}
foreach name $displaced { puts $summary "open [plain $name]" }
foreach name $taken { puts $summary "taken $name" }
foreach name [concat $added $moved $resized] { puts $summary "changed [plain $name]" }
foreach line $removed { puts $summary "removed $line" }
close $summary

if {[llength [concat $added $moved $resized $removed]]} { error "the change added, moved, resized or removed cells" }
foreach line $timing_after {
    if {[lindex $line 3] < 0 || [lindex $line 7] < 0} { error "the change misses timing: $line" }
}
# The change may give away at most ECO_SETUP_GIVE ps of setup at SS against the base revision on the same extraction.
set base_setup [lindex [lsearch -inline $timing_before "base slow *"] 3]
set eco_setup [lindex [lsearch -inline $timing_after "eco slow *"] 3]
if {$eco_setup < $base_setup - $::env(ECO_SETUP_GIVE)} {
    error [format "the change gives away %.1f ps of setup at SS, more than %s" [expr {$base_setup - $eco_setup}] $::env(ECO_SETUP_GIVE)]
}
if {$worst_hold < $::env(HOLD_MARGIN)} { error "an endpoint of the change has $worst_hold ps of hold, under $::env(HOLD_MARGIN)" }
