set load_db $::env(PATHS_DB)
set corners {slow fast}
set functional_mode 1
set ::clock_tree_built 1
source flow/setup.tcl
foreach corner $corners { read_spef -corner $corner $::env(PATHS_SPEF_DIR)/$corner.spef }

# Registers whose full name matches a pattern, since the flat netlist keeps the hierarchy in the names
set all_register_cells [all_registers -cells]
proc registers {pattern} {
    set found {}
    foreach register $::all_register_cells {
        if {[string match $pattern [get_full_name $register]]} { lappend found $register }
    }
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}

proc pins_of {cells filter} {
    set found [get_pins -of_objects $cells -filter $filter]
    if {![llength $found]} { error "no pin of [llength $cells] cells matches $filter" }
    return $found
}

# Worst path of one group at one corner, as "slack start end"; a group without a path is an error
proc worst_path {corner side args} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no $side path at $corner for '$args'" }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

# GROUPS
set parents [get_cells {*u_parent?u_ram}]
# A store is one macro, or two halves of 32 bits (u_lo and u_hi) in the 32-bit memory derivative.
set raw_stores [get_cells {*u_raw_store*u_ram}]
set sorted_stores [get_cells {*u_sorted_store*u_ram}]
set accumulators [get_cells {*u_accum*u_ram}]
set lane_registers [registers {g_lane*}]
set groups [dict create \
    find_loop [list -through [pins_of $parents "direction == output"] -to [pins_of $parents "full_name =~ *raddr_in*"]] \
    accumulate_loop [list -from [registers {*u_fit.slot_sum_*}] -to [registers {*u_fit.slot_sum_*}]] \
    track_port_to_capture [list -from [get_ports {trk_valid trk_last trk_data[*]}]] \
    track_capture_to_lanes [list -from [registers {u_track_in.*}] -to $lane_registers] \
    track_ready_output [list -to [get_ports trk_ready]] \
    vertex_output [list -to [get_ports {vtx_valid vtx_last vtx_data[*]}]] \
    apb_to_core [list -from [get_clocks apb_clk] -to [get_clocks core_clk]] \
    core_to_apb [list -from [get_clocks core_clk] -to [get_clocks apb_clk]] \
    apb_port [list -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]] \
    sorted_read_to_weight [list -through [pins_of $sorted_stores "direction == output"] -to [registers {*u_fit.weight\[*}]] \
    weight_to_products [list -from [registers {*u_fit.weight\[*}]] \
    divider_remainder [list -from [registers {*u_divide.remainder_*}] -to [registers {*u_divide.*}]] \
    raw_store_inputs [list -to [pins_of $raw_stores "direction == input && full_name !~ */clk"]] \
    raw_store_read [list -through [pins_of $raw_stores "direction == output"]] \
    sorted_store_inputs [list -to [pins_of $sorted_stores "direction == input && full_name !~ */clk"]] \
    accumulator_inputs [list -to [pins_of $accumulators "direction == input && full_name !~ */clk"]] \
    accumulator_read [list -through [pins_of $accumulators "direction == output"]] \
]

# REPORT
set report [open $::env(PATHS_FILE) w]
puts $report [format "%-24s %-5s %-5s %8s  %s" group check corner slack_ps "start -> end"]
foreach {check corner side} {setup slow max hold fast min} {
    foreach {name selection} $groups {
        if {$check eq "hold" && $name in {apb_to_core core_to_apb}} {
            puts $report [format "%-24s %-5s %-5s %8s  %s" $name $check $corner - "not timed, the crossings have no hold check"]
            continue
        }
        lassign [worst_path $corner $side {*}$selection] slack start end
        puts $report [format "%-24s %-5s %-5s %8s  %s -> %s" $name $check $corner $slack $start $end]
    }
}

# Ten worst endpoints of each path group, for what limits a faster clock
foreach {check corner side} {setup slow max hold fast min} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
    foreach path $paths {
        puts $report [format "%-24s %-5s %-5s %8.1f  %s -> %s" worst_endpoints $check $corner [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts "path groups written to $::env(PATHS_FILE)"
