# The nets from each parent array's read data to its own read address. Repairs leave them alone while hold is
# padded, so that hold cells land on the branches from the start-address and walk-state registers ahead of the
# loop's multiplexer, and never in the one-cycle loop.
proc find_loop_nets {} {
    set loop_nets {}
    foreach parent [get_cells {*u_parent?u_ram}] {
        set read_data [get_pins -of_objects $parent -filter "direction == output"]
        set read_address [get_pins -of_objects $parent -filter "full_name =~ *raddr_in*"]
        set downstream {}
        foreach pin [get_fanout -from $read_data] { dict set downstream [get_full_name $pin] 1 }
        foreach pin [get_fanin -to $read_address] {
            if {![dict exists $downstream [get_full_name $pin]]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { dict set loop_nets [get_full_name $net] $net }
        }
    }
    if {![dict size $loop_nets]} { error "no find-loop nets found" }
    puts "find loop: [dict size $loop_nets] nets held during repair"
    return [dict values $loop_nets]
}
