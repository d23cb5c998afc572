read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# CHAINS
# Each chain is followed in the database from scan_in[i] to scan_out[i], through the SI pins of the scan flops and
# any buffers or inverters that repair put on the way, clock inverters among them. Every stage must lead to
# exactly one next stage.
proc next_stage {net chain} {
    set found {}
    set pending [list [list $net 0]]
    set visited {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend pending [list $output [expr {$kind in {INV CKINV} ? 1 - $parity : $parity}]]
            }
        }
    }
    return $found
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "no scan_in ports" }
set report [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    set net [$port getNet]
    set length 0
    set inversions 0
    while 1 {
        set stages [next_stage $net $chain]
        if {[llength $stages] != 1} {
            error "scan chain $chain: [llength $stages] next stages after $length flops on net [$net getName]"
        }
        lassign [lindex $stages 0] kind object parity
        incr inversions $parity
        if {$kind eq "port"} break
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan chain $chain: [$object getName] has no QN net" }
    }
    puts $report "scan_chain $chain $length $inversions"
    puts "scan chain $chain: $length flops, $inversions inversions"
}
close $report
