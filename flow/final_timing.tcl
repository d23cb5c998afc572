set load_db $::env(LAYOUT_DB)
set corners {slow fast}
set functional_mode 1
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
set sdc_file constraints/pvf_$mode.sdc
source flow/setup.tcl
foreach corner $corners { read_spef -corner $corner $::env(BUILD)/$corner.spef }
set reports $::env(BUILD)/reports

# Constraints of this mode as applied to the layout, for the hand-off views
write_sdc -map_hpins $::env(BUILD)/views/$::env(DESIGN_TOP)_$mode.sdc

proc worst {corner side args} {
    set slacks [lmap path [find_timing_paths -scenes $corner -path_delay $side {*}$args] { get_property $path slack }]
    if {![llength $slacks]} { error "no $side path at $corner for '$args'" }
    return [tcl::mathfunc::min {*}$slacks]
}

# SETUP AND HOLD PER CORNER
set summary [open $reports/final_$mode.txt w]
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $reports/final_${mode}_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $reports/final_${mode}_${corner}_hold.rpt
    puts $summary [format "%s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner [worst $corner max] [worst $corner min]]
}
puts $summary [format "%s setup_tns_ps %s hold_tns_ps %s" $mode \
                   [lindex [with_output_to_variable text { report_tns -max -digits 1 }; set text] end] \
                   [lindex [with_output_to_variable text { report_tns -min -digits 1 }; set text] end]]

# FIND LOOP AND PARENT ARRAY HOLD
# The find loop at SS, and hold at the parent arrays' read address at FF, where the hold cells sit ahead of the
# loop's multiplexer.
if {$mode eq "func"} {
    set loop_report $reports/final_find_loop.rpt
    file delete $loop_report
    foreach parent [get_cells {*u_parent?u_ram}] {
        set read_data [get_pins -of_objects $parent -filter "direction == output"]
        set read_address [get_pins -of_objects $parent -filter "full_name =~ *raddr_in*"]
        report_checks -scenes slow -path_delay max -through $read_data -to $read_address -format full -digits 1 >> $loop_report
        report_checks -scenes fast -path_delay min -to $read_address -format full -digits 1 >> $loop_report
        puts $summary [format "find_loop %s setup_slack_ps %.1f raddr_hold_fast_ps %.1f" [get_full_name $parent] \
                           [worst slow max -through $read_data -to $read_address] [worst fast min -to $read_address]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

    # SIZE
    # Cells without fill, taps and macros, and the buffers that hold repair and the clock tree put in
    set cells 0
    set cell_area 0.0
    set hold_buffers 0
    set clock_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match hold* [$inst getName]]} { incr hold_buffers }
        if {[string match clkbuf_* [$inst getName]]} { incr clock_buffers }
    }
    set core [[ord::get_db_block] getCoreArea]
    puts $summary [format "cells %d cell_area_um2 %.1f hold_buffers %d clock_buffers %d" $cells $cell_area $hold_buffers $clock_buffers]
    puts $summary [lindex [split [string trim [with_output_to_variable text { report_design_area }; set text]] \n] end]
}
close $summary
