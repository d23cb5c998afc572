# GRADE
# The speed grade's core_clk period and port budgets in ps. The flow takes them from the grade's settings
# (flow/settings.mk, or a grade's own file over it) and the sign-off command from the mode's vars. An unset one
# stops the read. The hand-off constraints are written from the timing session, with the numbers in place.
set core_period $::env(CORE_PERIOD_PS)
set track_budget $::env(TRACK_BUDGET_PS)
set vertex_budget $::env(VERTEX_BUDGET_PS)

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode keeps the scan path and every test bypass closed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers and clock gates in their normal function.
set_case_analysis 0 [get_ports test_mode]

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

# TRACK INPUT
set track_inputs [get_ports {trk_valid trk_last trk_data[*]}]
set_input_delay {*}$core_reference -max $track_budget $track_inputs
set_input_delay {*}$core_reference -min 0 $track_inputs
set_output_delay {*}$core_reference -max $track_budget [get_ports trk_ready]
set_output_delay {*}$core_reference -min 0 [get_ports trk_ready]

# VERTEX OUTPUT
set vertex_outputs [get_ports {vtx_valid vtx_last vtx_data[*]}]
set_output_delay {*}$core_reference -max $vertex_budget $vertex_outputs
set_output_delay {*}$core_reference -min 0 $vertex_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# TEST PORTS
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max 500 $test_controls
set_input_delay {*}$core_reference -min 0 $test_controls
set_input_delay {*}$core_reference -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_reference -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_reference -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[7]}]

# RESETS
# The resets are asserted asynchronously and reach only the two-flop reset synchronizers, so they get a bound in
# place of a port budget, and no hold check. The zero input delay only names each reset's clock.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$apb_reference 0 [get_ports apb_rst_n]
# The bound ends at the registers. A reset that reaches an output port combinationally (trk_ready, and
# apb_prdata through the shift-mode bypass) keeps that port's own budget, which the bound less the output
# delay would turn negative.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers -data_pins]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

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
