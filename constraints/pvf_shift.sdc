# GRADE
# The speed grade's core_clk period and port budgets in ps. The flow takes them from the grade's settings
# (flow/settings.mk, or a grade's own file over it) and the sign-off command from the mode's vars. An unset one
# stops the read. The hand-off constraints are written from the timing session, with the numbers in place.
set core_period $::env(CORE_PERIOD_PS)

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers and forces the clock gates open.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take 10% more. The stores are fakeram_256x64 in the block and
# fakeram7_256x32 in the 32-bit memory derivative.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*_256x* */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*_256x* */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# CORE_CLK PORTS
set core_inputs [get_ports {trk_valid trk_last trk_data[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {trk_ready vtx_valid vtx_last vtx_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# APB_CLK PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# RESETS
# In shift the synchronizer bypass carries each reset straight into its domain's logic, and apb_rst_n on to
# apb_pready, so the resets are timed there as ordinary test inputs with the budget of every shift-mode port.
set_input_delay {*}$core_reference -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_reference -max 4000 [get_ports apb_rst_n]
set_input_delay {*}$apb_reference -min 0 [get_ports apb_rst_n]

# CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing ends in a two-flop synchronizer or in data held stable
# under a synchronized toggle, so the path is bounded to one core_clk period and not timed between edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same reason, status crossing back to the APB side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same reason, status crossing back to the APB side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
