set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(BUILD)/eco_edit.def
set block [ord::get_db_block]
set reports $::env(BUILD)/reports

# HELD NETS
# Every net whose pins did not change becomes special wiring with its own shapes, which the router treats as
# fixed. The router would otherwise move neighbours of the change and the clock trunks (run 12).
set route_nets {}
set stream [open $::env(BUILD)/eco_nets.txt]
foreach name [split [string trim [read $stream]] \n] { dict set route_nets $name 1 }
close $stream
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: [dict size $route_nets] nets to route, $held held"

# ROUTE
set stream [open $::env(BUILD)/eco_top_layer.txt]
set top_layer [string trim [read $stream]]
close $stream
puts "eco_route: the change routes on M2 to $top_layer"
set_routing_layers -signal M2-$top_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer $top_layer
set violations [drt::detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed route"
if {$violations > 0} { error "detailed route of the change left $violations violations" }
write_def $::env(BUILD)/eco_route.def
