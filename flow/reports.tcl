set load_db $::env(BUILD)/place.odb
set functional_mode 1
source flow/setup.tcl
set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement

proc worst_slack_of {args} {
    set worst ""
    foreach path [find_timing_paths -path_delay max {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# SETUP AT SS, FUNCTIONAL MODE
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_wns -digits 1 > $reports/place_wns.rpt

# FIND LOOP
# Parent array read data back to the same array's read address, one find step per cycle
set find_slacks {}
set find_paths $reports/place_find_loop.rpt
file delete $find_paths
foreach parent [get_cells {*u_parent?u_ram}] {
    set through [get_pins -of_objects $parent -filter "direction == output"]
    set to [get_pins -of_objects $parent -filter "direction == input"]
    report_checks -path_delay max -through $through -to $to -format full -digits 1 >> $find_paths
    lappend find_slacks [worst_slack_of -through $through -to $to]
}

# ACCUMULATE LOOP
# Open-component sums through the adder and back to themselves, in each lane found by its parent array
set accumulate_slacks {}
set accumulate_paths $reports/place_accumulate_loop.rpt
file delete $accumulate_paths
set registers [all_registers -cells]
foreach parent [get_cells {*u_parent?u_ram}] {
    set lane [string range [get_full_name $parent] 0 end-[string length u_parent.u_ram]]
    set sums {}
    foreach register $registers {
        set name [get_full_name $register]
        if {[string first $lane $name] == 0 && [string match $::env(ACCUMULATE_REGISTERS) [string range $name [string length $lane] end]]} {
            lappend sums $register
        }
    }
    if {![llength $sums]} { error "no accumulate registers in $lane" }
    report_checks -path_delay max -from $sums -to $sums -format full -digits 1 >> $accumulate_paths
    lappend accumulate_slacks [worst_slack_of -from $sums -to $sums]
}

# SIZE AND LIMITS
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "find_loop_slack_ps %.1f" [tcl::mathfunc::min {*}$find_slacks]]
puts $summary [format "accumulate_loop_slack_ps %.1f" [tcl::mathfunc::min {*}$accumulate_slacks]]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
