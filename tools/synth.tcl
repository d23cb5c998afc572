set out $env(SYNTH_DIR)
set threads $env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF). The macros' views come last, as their own units differ.
foreach file $env(SYNTH_LIBS) { read_liberty $file }
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $threads

# SOURCES
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set defines {}
foreach define $env(DESIGN_DEFINES) { lappend defines -define $define }
read_rtl -top $env(DESIGN_TOP) {*}$defines {*}$env(DESIGN_FILES)
link_design $env(DESIGN_TOP)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$env(DESIGN_TOP).v
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage -flat > $out/cell_usage.rpt

# FIGURES
set cells 0
set area 0.0
set flops 0
set macros 0
set stream [open $out/cell_usage.rpt]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> count cell_area cell]} {
        incr cells $count
        if {[string match fake* $cell]} {
            incr macros $count
        } else {
            set area [expr {$area + $cell_area}]
        }
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} { incr flops $count }
    }
}
close $stream
set report [open $out/figures.txt w]
puts $report "cells $cells"
puts $report "macros $macros"
puts $report "cell_area_um2 [format %.1f $area]"
puts $report "flops $flops"
close $report
puts "synthesis figures: cells $cells, macros $macros, cell area [format %.1f $area] um2, flops $flops"
