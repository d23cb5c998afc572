# One spare of lane 1's group moved next to the sorted store, into the room kept for its hold buffers
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] eq "spare_lane1_AND2x2_0"} {
        set store ""
        foreach other [[ord::get_db_block] getInsts] {
            if {[string match {g_lane*1*.u_lane.u_sorted_store.u_ram} [$other getName]]} { set store $other }
        }
        set box [$store getBBox]
        puts "moving [$inst getName] 3 um west of [$store getName]"
        $inst setLocation [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}] [expr {[$box yMin] + [ord::microns_to_dbu 10.0]}]
    }
}
