set load_db $::env(BUILD)/place.odb
set corners {slow fast}
source flow/setup.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros' clock pins come off core_clk while the tree is built, or the tree builder gives them a macro tree of
# their own that arrives well before the registers and costs hold buffers at every macro input.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# TREES
set_cts_config -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
clock_tree_synthesis {*}$::env(CTS_TOOL_OPTIONS)

# MACROS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own, fed from the branch that feeds the nearest ungated register leaf, so
# that it is clocked at the registers' depth. Hung on a register leaf, the macro's 25 fF clock pins slowed that
# leaf's edge past the clock slew limit.
proc ungated_leaf {net clock_port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $clock_port}] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaf_drivers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} { dict set leaf_drivers [[$iterm getInst] getName] 1 }
    }
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm clock_port
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_ports [[$iterm getInst] getName] $clock_port
}
dict for {macro iterms} $macro_pins {
    set clock_port [dict get $macro_ports $macro]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach name [dict keys $leaf_drivers] {
        set driver [$block findInst $name]
        if {![ungated_leaf [[$driver findITerm Y] getNet] $clock_port]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of $clock_port near $macro" }
    set branch [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[llength [$block getInsts]]"]
    set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf
    foreach iterm $iterms { $iterm connect $leaf }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, beside %s on %s" $macro [$buffer getName] [$best getName] [$branch getName]]
}
global_connect
detailed_placement

# SPARE FLOPS
# The tree builder stops on a don't-touch sink, so the spare flops are held from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
read_flow_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup repair pads hold too, so the find loop's nets are held from here on.
source flow/find_loop.tcl
set loop_nets [find_loop_nets]
set_dont_touch $loop_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
unset_dont_touch $loop_nets

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
