# Lane 1's accumulator near half moved 2.16 um west, so that its gap to the far half is twice MACRO_PAIR_GAP
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {g_lane*1*.u_lane.u_accum.u_hi.u_ram} [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts "moving [$inst getName] 2.16 um west"
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - [ord::microns_to_dbu 2.16]}] $y
        $inst setPlacementStatus FIRM
        incr moved
    }
}
if {$moved != 1} { error "floorplan_pair_gap: no near half of lane 1's accumulator to move" }
