# An ECO revision's spare borrowed from far away: the first gate that the change took (the stage's state file lists
# them) trades places with the free spare of its type farthest from it. Both cells are of one master, so the
# placement stays legal and only the reach of the taken spare changes. The names start with case_, since the check
# reads the state file's variables after this.
namespace eval case_state { source $::env(CHECK_ECO_STATE) }
set case_block [ord::get_db_block]
set case_taken ""
foreach case_name $case_state::taken {
    if {![string match *SDFHx1* $case_name]} { set case_taken [$case_block findInst $case_name]; break }
}
if {$case_taken eq ""} { error "no spare gate in the state file's taken list" }
set case_master [[$case_taken getMaster] getName]
lassign [$case_taken getLocation] case_x case_y
set case_far ""
set case_far_distance -1
foreach case_inst [$case_block getInsts] {
    if {[[$case_inst getMaster] getName] ne $case_master || ![string match spare_* [$case_inst getName]]} continue
    if {[$case_inst getName] in $case_state::taken} continue
    lassign [$case_inst getLocation] case_other_x case_other_y
    set case_distance [expr {abs($case_other_x - $case_x) + abs($case_other_y - $case_y)}]
    if {$case_distance > $case_far_distance} { set case_far $case_inst; set case_far_distance $case_distance }
}
if {$case_far eq ""} { error "no free $case_master to trade places with" }
lassign [$case_far getLocation] case_far_x case_far_y
puts "trading places of [$case_taken getName] and [$case_far getName], [ord::dbu_to_microns $case_far_distance] um apart"
$case_taken setLocation $case_far_x $case_far_y
$case_far setLocation $case_x $case_y
