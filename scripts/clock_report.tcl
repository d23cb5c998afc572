set load_db $::env(CLOCK_DB)
set corners {slow fast}
set functional_mode 1
set ::clock_tree_built 1
source flow/setup.tcl

# PARASITICS
# A routed database comes with one SPEF per corner; a placed one is estimated.
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(CLOCK_SPEF_DIR)/$corner.spef }
} else {
    estimate_parasitics -placement
}

# Rising-edge arrival at a pin, midway between early and late, or "" where the clock does not reach it
proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# PORT REGISTERS
# Registers that take data from a port or give data to one; clock and test ports aside
proc counted_port {port} {
    set name [get_full_name $port]
    foreach pattern {core_clk apb_clk scan_en test_mode scan_in* scan_out*} {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}
set port_registers {}
foreach port [all_inputs] {
    if {![counted_port $port]} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
foreach port [all_outputs] {
    if {![counted_port $port]} continue
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
puts "clock report: [dict size $port_registers] port registers"

# SKEW AND INSERTION DELAY
set summary [open $::env(BUILD)/reports/clock_summary.txt w]
set details [open $::env(BUILD)/reports/clock_arrivals.tsv w]
puts $details "clock\tcorner\tregister\tarrival_ps\tport_register"
foreach clock {core_clk apb_clk} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
        if {$cell in $::env(MACRO_NAMES) || [string match ICG* $cell]} continue
        lappend sinks $pin
    }
    foreach corner $corners {
        set times {}
        set port_times {}
        foreach pin $sinks {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} continue
            set register [get_full_name [get_property $pin instance]]
            set is_port [dict exists $port_registers $register]
            lappend times $time
            if {$is_port} { lappend port_times $time }
            puts $details [format "%s\t%s\t%s\t%.1f\t%d" $clock $corner $register $time $is_port]
        }
        if {![llength $times]} { error "$clock reaches no register at $corner" }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set port_offset 0.0
        foreach time $port_times { set port_offset [expr {max($port_offset, abs($time - $mean))}] }
        puts $summary [format "%s %s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f port_registers %d port_offset_max_ps %.1f" \
                           $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] [llength $port_times] \
                           $port_offset]
    }
}

# MACRO CLOCK PINS
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "is_clock == 1"] {
        foreach corner $corners {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts $summary [format "macro %s %s arrival_ps %.1f" [get_full_name $pin] $corner [expr {($early + $late) / 2.0}]]
            }
        }
    }
}
close $details
close $summary

foreach clock {core_clk apb_clk} { report_clock_skew -clocks $clock -digits 1 }
