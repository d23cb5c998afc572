# A speed grade takes each signal pin's layer, shape and place from the base revision's floorplan, so that its
# pins and pin order are the base revision's.
set stream [open $::env(PIN_SOURCE_DEF)]
set text [read $stream]
close $stream
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDefUnits]} {
    error "pins: $::env(PIN_SOURCE_DEF) has no units or other units than this design"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} { error "pins: no PINS in $::env(PIN_SOURCE_DEF)" }

set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
set tech [[ord::get_db] getTech]
set copied {}
foreach {- name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pins_text] {
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of the base revision is no port here" }
    if {[llength [$bterm getBPins]]} { error "pins: $name has a pin already" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pins: no layer $layer_name for $name" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    lappend copied $name
}

# Every signal port must have taken exactly one pin.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] != 1} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: [llength $missing] ports without a pin of the base revision, such as [lindex $missing 0]" }
puts "pins: [llength $copied] pins copied from $::env(PIN_SOURCE_DEF)"
