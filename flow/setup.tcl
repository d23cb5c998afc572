set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
if {[info exists ::load_db]} {
    read_db $::load_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
}
# SLVT Liberty is read only where SLVT cells stand in the layout, or for a stage that swaps cells to SLVT
# (::slvt_stage), since the layout tool's port buffering and repair take SLVT cells that set_dont_use bars.
proc slvt_in_layout {} {
    if {![info exists ::load_db]} { return 0 }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [string match *_ASAP7_75t_SL [$master getName]]} { return 1 }
    }
    return 0
}
set read_slvt [expr {[info exists ::slvt_stage] || [slvt_in_layout]}]
proc cell_libraries {variable} {
    set libs {}
    foreach lib $::env($variable) {
        if {$::read_slvt || ![string match *_SLVT_* [file tail $lib]]} { lappend libs $lib }
    }
    return [concat $libs $::env(MACRO_LIBS)]
}
if {[info exists ::corners]} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [cell_libraries [dict get {slow SS_LIBS fast FF_LIBS} $corner]] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [cell_libraries SS_LIBS] { read_liberty $lib }
}
if {![info exists ::load_db]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}

# CONSTRAINTS
# The flow leaves scan_en and test_mode free, so that shift and bypass paths are repaired too. Sign-off holds
# them by case analysis in each mode, and so do the reports. The clock-tree stage reads the constraints again
# through the same procedure.
proc read_flow_constraints {sdc_file} {
    read_sdc $sdc_file
    if {[info exists ::functional_mode]} return
    unset_case_analysis [get_ports {scan_en test_mode}]
    # test_mode is static in every mode, so a path that starts at its port is never timed. Left free, it pairs
    # core_clk's input budget with apb_clk's output budget across the crossing bound.
    set_false_path -from [get_ports test_mode]
    # Shift mode times hold from the reset pins into the first stage of their synchronizers, which the functional
    # constraints cut, so the flow times it too and pads that path for both modes.
    unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
    # The macros' 50 ps hold requirement comes from a typical view, read unchanged at FF. Their clock pins get
    # more hold uncertainty than the clock, in the flow only, so repair leaves those paths a margin of their own.
    set macro_clock_pins [get_pins -quiet {*u_ram/clk *u_ram/rclk *u_ram/wclk}]
    if {[llength $macro_clock_pins]} { set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins }
}

if {![info exists ::sdc_file]} {
    set sdc_file $::env(FLOW_SDC)
}
read_flow_constraints $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree is routed.
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE_CELLS)

# ROUTING LAYERS
if {[info exists ::load_db]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
