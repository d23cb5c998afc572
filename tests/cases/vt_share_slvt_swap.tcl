# Every third logic cell swapped to its SLVT twin, a share of about 33%. Don't-touch cells (the spares) are
# released for the swap.
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    if {[incr index] % 3} continue
    set twin [$db findMaster ${stem}SL]
    $inst setDoNotTouch 0
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
