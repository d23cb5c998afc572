read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply mesh hides the cells and the signal wires at this size, so this session drops its wires.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
# Cells to mark, such as those that an ECO added. The picture then covers the die exactly, and each marked cell's
# centre goes to a file as a fraction of the die from its top left corner, for the scaling step to draw.
if {[info exists ::env(PICTURE_MARK)]} {
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die xMax] - [$die xMin])}]
    set height [expr {double([$die yMax] - [$die yMin])}]
    set marks [open $::env(PICTURE_FILE).marks w]
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(PICTURE_MARK) {
            if {![string match $pattern [$inst getName]]} continue
            set box [$inst getBBox]
            puts $marks [format "%.5f %.5f" [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $width}] \
                             [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) / $height}]]
            incr marked
            break
        }
    }
    close $marks
    if {$marked == 0} { error "no cell matches $::env(PICTURE_MARK)" }
    puts "picture: $marked cells marked"
    save_image -resolution 0.05 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PICTURE_FILE)
} else {
    save_image -resolution 0.05 $::env(PICTURE_FILE)
}
