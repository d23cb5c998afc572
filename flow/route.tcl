set load_db $::env(BUILD)/cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set reports $::env(BUILD)/reports
file mkdir $reports

proc reported {command} {
    with_output_to_variable text { {*}$command }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { error "no figure in '$text' from $command" }
    return $value
}
proc timing_line {stage} {
    set line [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $stage \
                  [reported {report_worst_slack -max -digits 1}] [reported {report_tns -max -digits 1}] \
                  [reported {report_worst_slack -min -digits 1}]]
    puts "route: $line"
    return $line
}

# GLOBAL ROUTE
# Signals stay on M2 to M7, M1 serving the cell pins. M8 and M9 carry the supply mesh alone.
set_global_routing_layer_adjustment $::env(GRT_LAYERS) $::env(GRT_ADJUSTMENT)
with_output_to_variable route_log {
    global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
}
puts $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow_h overflow_v overflow]} {
    error "no congestion report from the global route"
}
puts "route: global route overflow $overflow"

# JUDGE THE GLOBAL ROUTE
estimate_parasitics -global_routing
set summary [open $reports/route_summary.txt w]
puts $summary "global_route_overflow $overflow"
puts $summary [timing_line global_route_before_repair]
if {$overflow > 0} {
    close $summary
    write_db $::env(BUILD)/grt.odb
    error "global route overflows ($overflow); see $reports/congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
source flow/find_loop.tcl
set loop_nets [find_loop_nets]
set_dont_touch $loop_nets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts $summary [timing_line global_route_after_repair]
set setup_wns [reported {report_worst_slack -max -digits 1}]
if {$setup_wns < -$::env(ROUTE_SETUP_LIMIT)} {
    close $summary
    write_db $::env(BUILD)/grt.odb
    error "setup misses by [expr {-$setup_wns}] ps at global route, over the $::env(ROUTE_SETUP_LIMIT) ps that detailed routing may start with"
}
write_db $::env(BUILD)/grt.odb

# ANTENNAS
# The kit's LEF has no antenna rules, so this normally finds nothing.
set antennas [check_antennas]
if {$antennas > 0} { repair_antennas -jumper_only }

# DETAILED ROUTE
# A route that has not converged within the iteration limit stops with its violations, and the stage fails on them.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"

# REPAIR ON EXTRACTED WIRES
# Hold that global routes met narrowly can miss once the wires are extracted, mostly at port registers. The
# router's own step repairs, routes its changes and extracts again, in rounds.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ROUTED_REPAIR_HOOK)
unset_dont_touch $loop_nets
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after repair"
puts $summary "detailed_route_violations $violations"
write_db $::env(BUILD)/route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BUILD)/fill.odb

# EXTRACTION
# The kit has one set of extraction rules, so both corners take the same parasitics, each read for its own corner.
extract_parasitics -ext_model_file $extraction_rules
foreach corner $corners {
    write_spef $::env(BUILD)/$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD)/$corner.spef
}
puts $summary [timing_line routed_extracted]
set antennas [check_antennas]
puts $summary "antenna_violations $antennas"
close $summary
if {$violations > 0} { error "detailed route left $violations violations" }
