read_db $::env(CHECK_DB)

# A bad input from tests/cases edits the design before it is checked.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "vt_share case [file tail $::env(CHECK_CASE)] applied"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# CELLS BY VT
# Fill, tap and decap cells carry no logic and are left out of the count, as are the macros. The rule is
# scripts/vt_class.tcl, which the routed repair stage reads too.
source scripts/vt_class.tcl
set counts [dict create SL 0 L 0 R 0]
set excluded [dict create fill 0 tap 0 decap 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
    set class [vt_class $inst]
    if {[dict exists $counts $class]} {
        dict incr counts $class
    } elseif {[dict exists $excluded $class]} {
        dict incr excluded $class
    } else {
        set master [$inst getMaster]
        lappend unknown "[$inst getName] ([$master getName], [$master getType])"
    }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]

# SHARES
set failures 0
proc share {vt} {
    global counts total
    expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}
}
set limit [expr {100.0 * $::env(SLVT_SHARE_MAX)}]
set verdict PASS
if {[share SL] > $limit} {
    set verdict FAIL
    incr failures
}
puts [format "vt_share slvt      %s  %.2f%% (%d of %d standard cells), limit %.0f%%" \
          $verdict [share SL] [dict get $counts SL] $total $limit]
puts [format "vt_share lvt             %.2f%% (%d cells)" [share L] [dict get $counts L]]
puts [format "vt_share rvt             %.2f%% (%d cells)" [share R] [dict get $counts R]]
puts [format "vt_share excluded        %d fill, %d tap, %d decap cells and %d macros" \
          [dict get $excluded fill] [dict get $excluded tap] [dict get $excluded decap] [dict get $excluded macro]]

# An instance whose class or Vt can't be told would make every share above wrong.
if {[llength $unknown]} {
    incr failures
    puts [format "vt_share unknown   FAIL  %d: %s" [llength $unknown] [join [lrange $unknown 0 7] "; "]]
}
if {$total == 0} {
    incr failures
    puts "vt_share cells     FAIL  no standard cells"
}

if {$failures} {
    puts "vt_share check FAILED: $failures"
    exit 1
}
