# Lane 1's sorted store moved 10 um west, away from its slice's east side and into the north channel's cells
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {g_lane*1*.u_lane.u_sorted_store.u_ram} [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts "moving [$inst getName] 10 um west"
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - [ord::microns_to_dbu 10.0]}] $y
        $inst setPlacementStatus FIRM
    }
}
