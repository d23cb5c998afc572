read_db $::env(CHECK_DB)

# A bad input from tests/cases edits the design before it is checked.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "pin_order case [file tail $::env(CHECK_CASE)] applied"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} { ord::dbu_to_microns $value }

# PINS BY EDGE
# Track input and trk_ready on the west edge, vertex output on the east edge, every other pin on the south edge
set rows [dict create west {} east {} south {} north {}]
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge none
    }
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    if {[string match trk_* $name]} {
        set expected west
    } elseif {[string match vtx_* $name]} {
        set expected east
    } else {
        set expected south
    }
    if {$edge ne $expected} {
        lappend faults [format "%s at %.3f %.3f on the %s edge, not %s" $name $x $y $edge $expected]
    }
    if {$edge ne "none"} {
        dict lappend rows $edge [list $name [$layer getName] $x $y]
    }
}

# PIN ORDER FILE
# West and east edges are listed south to north, the south and north edges west to east.
set output [open $::env(PINS_FILE) w]
puts $output "# edge order pin layer x_um y_um"
set written 0
dict for {edge pins} $rows {
    set along [expr {$edge in {west east} ? 3 : 2}]
    set ordered [lsort -real -index $along [lsort -dictionary -index 0 $pins]]
    set order 0
    foreach pin $ordered {
        lassign $pin name layer x y
        puts $output [format "%-5s %3d %-16s %-3s %9.3f %9.3f" $edge [incr order] $name $layer $x $y]
        incr written
    }
    if {[llength $ordered]} {
        set first [lindex $ordered 0 $along]
        set last [lindex $ordered end $along]
        puts [format "pin_order %-6s       %3d pins from %.3f to %.3f um" $edge [llength $ordered] $first $last]
    } else {
        puts [format "pin_order %-6s       %3d pins" $edge 0]
    }
}
close $output

if {$written != $counted} {
    lappend faults "[expr {$counted - $written}] of $counted pins not written"
}
if {$counted == 0} {
    lappend faults "no signal pins"
}
if {[llength $faults]} {
    puts [format "pin_order edges  FAIL  %d: %s" [llength $faults] [join [lrange $faults 0 7] "; "]]
    puts "pin_order check FAILED: [llength $faults]"
    exit 1
}
puts "pin_order edges  PASS  $counted pins in $::env(PINS_FILE), each on its specified edge"
