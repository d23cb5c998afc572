read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply mesh hides the cells and the signal wires at this size, so this session drops its wires.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -resolution 0.05 $::env(PICTURE_FILE)
