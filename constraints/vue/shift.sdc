# vue scan shift mode, constraint revision 1 (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: every scan flop takes its scan input, every clock gate is open and
# both reset synchronizers pass their raw pins.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Both reset pins are held high for every shift cycle (interface
# specification, section Test), so no reset path changes during shift. They
# keep the port budgets below, which then time nothing.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every port at half the shift period
# The last of the top's own chains (scan_in[12], scan_out[12]) shifts on pclk.
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[12]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[12]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk pclk}] $apb_inputs]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Register bridge, APB to core
set request_sync [get_pins u_reg_core.u_request_sync.stage1*/D]
set held_request [get_pins {u_apb_slave.address*/CLK u_apb_slave.write*/CLK}]
# The clocks stay asynchronous in this mode, so the bridge keeps the bounds of
# the functional mode. The request crosses into a two-flop synchronizer.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# No hold check on the request, whose arrival the synchronizer resolves.
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Address, write flag and write data are held while the core can sample them.
set_max_delay 889 -ignore_clock_latency -from $held_request -to [get_clocks clk]
# The held values do not change while the core can sample them.
set_false_path -hold -from $held_request -to [get_clocks clk]

# Register bridge, core to APB
set acknowledge_sync [get_pins u_apb_slave.u_acknowledge_sync.stage1*/D]
set held_response [get_pins {u_reg_core.read_data*/CLK u_reg_core.error*/CLK}]
# The acknowledge crosses into the APB side's synchronizer, bound as the request.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# No hold check on the acknowledge, whose arrival the synchronizer resolves.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data and error are held while the APB side can sample them.
set_max_delay 889 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# The held values do not change while the APB side can sample them.
set_false_path -hold -from $held_response -to [get_clocks pclk]

# Core reset state
set core_reset_sync [get_pins u_apb_slave.u_core_reset_sync.stage1*/D]
# The core's reset state crosses into the APB side's synchronizer, bound as the request.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to $core_reset_sync
# No hold check on the reset state, whose arrival the synchronizer resolves.
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync
