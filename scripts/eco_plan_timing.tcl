# Timing of the base layout where a planned change would touch it, for the specification's plan of an ECO revision
# (make eco-plan): the setup slack at SS of each net that the change's edits file (PLAN_EDITS, written by
# scripts/eco_cones.py) would tap, with the highest layer of its wiring, and the setup at SS and hold at FF of each
# endpoint that it would change, before the change. The timing is the flow's, with scan_en and test_mode free.
set load_db $::env(ECO_BASE_DB)
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
foreach corner $corners { read_spef -corner $corner $::env(ECO_BASE_BUILD)/$corner.spef }
source flow/eco_procs.tcl
set renamed {}
set block [ord::get_db_block]
source $::env(PLAN_EDITS)
set report [open $::env(PLAN_REPORT) w]

proc pin_path {pin_name side corner} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -through [get_pins $pin_name]]
    if {![llength $paths]} { return "" }
    return [lindex $paths 0]
}
proc pin_slack {pin_name side corner} {
    set path [pin_path $pin_name $side $corner]
    if {$path eq ""} { return "" }
    return [get_property $path slack]
}
# The first listed driver of each tap, as the stage takes it
set taps {}
foreach gate $eco_gates {
    lassign $gate name master inputs outputs
    foreach {pin reference} $inputs {
        if {[lindex $reference 0] eq "any"} { set reference [lindex $reference 1] }
        if {[lindex $reference 0] ne "pin"} continue
        lassign $reference kind inst_name inst_pin
        # A new register's output is no tap of the base.
        if {[lsearch -index 0 -exact $eco_registers $inst_name] >= 0} continue
        set inst [find_instance $block $inst_name]
        dict set taps "[plain [$inst getName]]/$inst_pin" 1
    }
}
set worst_tap 1e9
set tap_tops {}
foreach tap [lsort [dict keys $taps]] {
    set path [pin_path $tap max slow]
    if {$path eq ""} { puts $report "tap $tap untimed"; continue }
    set slack [get_property $path slack]
    set worst_tap [expr {min($worst_tap, $slack)}]
    set net [[[$block findInst [lindex [split $tap /] 0]] findITerm [lindex [split $tap /] end]] getNet]
    set top [lindex $layer_order [top_layer $net]]
    dict incr tap_tops $top
    puts $report [format "tap %s setup_ps %.1f top %s endpoint %s" $tap $slack $top \
                      [get_full_name [get_property $path endpoint]]]
}
set worst_setup 1e9
set worst_hold 1e9
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] ne "pin" || [lindex $endpoint end] eq "new"} continue
    lassign $endpoint kind inst_name pin
    set name "[plain [[find_instance $block $inst_name] getName]]/$pin"
    set setup [pin_slack $name max slow]
    set hold [pin_slack $name min fast]
    if {$setup eq "" || $hold eq ""} { error "endpoint $name is not timed" }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $report [format "endpoint %s setup_ps %.1f hold_ps %.1f" $name $setup $hold]
}
dict for {top count} $tap_tops { puts $report "tap_top_layer $top nets $count" }
puts $report [format "summary taps %d worst_tap_setup_ps %.1f endpoints_worst_setup_ps %.1f endpoints_worst_hold_ps %.1f" \
                  [dict size $taps] $worst_tap $worst_setup $worst_hold]
close $report
