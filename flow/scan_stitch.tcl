# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# A flop whose data comes, through buffers and inverters only, from a flop of another domain
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set clock_pin [$source findITerm CLK]
        if {$clock_pin ne "NULL" && [$source findITerm QN] ne "NULL"} {
            return [expr {[clock_source $clock_pin] ne $domain}]
        }
        set input [$source findITerm A]
        if {$input eq "NULL" || [llength [[$source getMaster] getMTerms]] > 4} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set block [ord::get_db_block]
set chain_plan [list core_clk $::env(SCAN_CHAINS_CORE) apb_clk $::env(SCAN_CHAINS_APB)]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_plan $domain]} { error "scan flop [$inst getName] is clocked by '$domain'" }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ORDER BY LOCATION
# Each domain's flops are cut into vertical strips of equal count, one a chain, and each strip is walked in 5 um
# bands, alternately east and west.
set chains {}
dict for {domain count} $chain_plan {
    set members [lsort -real -index 1 [dict get $flops $domain]]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set bands {}
        foreach member [lrange $members $first $last] {
            dict lappend bands [expr {int([lindex $member 2] / 5.0)}] $member
        }
        set order {}
        foreach band [lsort -integer [dict keys $bands]] {
            set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
            foreach member [lsort -real $direction -index 1 [dict get $bands $band]] { lappend order [lindex $member 0] }
        }
        # A chain must not end on a synchronizer's first stage, nor on a spare flop, which a later change could
        # make one: the last flop that is neither closes the chain.
        for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
            set flop [lindex $order $tail]
            if {![first_stage $flop $domain] && ![string match spare_* [$flop getName]]} break
        }
        set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] \
                       [list [lindex $order $tail]]]
        lappend chains [list $domain $order]
    }
}

# STITCH
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    lassign $chain domain order
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    # The RTL ties the scan output low. The tie is removed and the port joins the last flop's output net.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                set loads 0
                foreach other [$tie getITerms] { if {[$other getNet] ne "NULL"} { incr loads } }
                if {$loads == 0} { odb::dbInst_destroy $tie }
            }
        }
        $output disconnect
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $output connect $previous
    puts [format "scan chain %d: %s, %d flops, ends at %s" $index $domain [llength $order] [[lindex $order end] getName]]
    incr index
}
