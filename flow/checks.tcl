set load_db $::env(BUILD)/place.odb
set sdc_file $::env(CHECK_SDC)
set functional_mode 1
set failures 0

proc verdict {name passed detail} {
    global failures
    if {!$passed} { incr failures }
    puts [format "check %-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

# STRICT QUERIES
# A constraint with a pattern that matches nothing stops the reading, instead of passing with a warning. Each
# pattern of a query is tried alone, so that one match among several names hides no miss.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [strict_COMMAND -quiet {*}$options $pattern]]} { error "COMMAND $pattern matches nothing" }
            }
        }
        return [strict_COMMAND {*}$args]
    }]
}
if {[catch {source flow/setup.tcl} message]} {
    verdict sdc_objects 0 "[file tail $sdc_file]: $message"
    exit 1
}
verdict sdc_objects 1 "[file tail $sdc_file] read with every query matching"

# CONSTRAINED
with_output_to_variable gaps { check_setup -verbose }
set gaps [string trim $gaps]
verdict check_setup [expr {$gaps eq ""}] [expr {$gaps eq "" ? "clean" : [string map {"\n" "; "} $gaps]}]

# PLACEMENT
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict check_placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
verdict macros [expr {![llength $faults] && [llength $macros]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros placed, inside the core, apart"}]

# SUPPLIES
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
verdict supply_pins [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : "every supply pin on its net"}]
foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict power_grid_$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

if {$failures} {
    puts "check FAILED: $failures"
    exit 1
}
