# vue functional mode, constraint revision 1 (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 889 [get_ports clk]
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

# Test inputs at their functional values. The implementation flow sets
# FLOW_TEST_INPUTS_FREE and leaves them free, so that its repairs see the
# shift paths as well.
if {![info exists ::env(FLOW_TEST_INPUTS_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Drivers and loads
# The step that writes the top's timing views sets clock_driver to 0 before it
# reads this file. write_timing_model would count the clock ports' driver into
# every arc.
if {![info exists ::clock_driver]} {
  set ::clock_driver 1
}
set driven_inputs [all_inputs]
if {!$::clock_driver} {
  set driven_inputs [delete_from_list $driven_inputs [get_ports {clk pclk}]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Update ports
set update_inputs [get_ports {upd*_valid upd*_data[*]}]
set_input_delay {*}$core -max 400 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 400 [get_ports upd*_ready]
set_output_delay {*}$core -min 0 [get_ports upd*_ready]

# Drain port
set drain_outputs [get_ports {drn_valid drn_data[*]}]
set_input_delay {*}$core -max 445 [get_ports drn_ready]
set_input_delay {*}$core -min 0 [get_ports drn_ready]
set_output_delay {*}$core -max 445 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# APB port, half the APB period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, half the period of the chain's clock
# The last of the top's own chains (scan_in[12], scan_out[12]) holds the APB
# registers and shifts on pclk.
set apb_scan [get_ports {scan_in[12] scan_out[12]}]
set core_scan_inputs [delete_from_list [get_ports scan_in[*]] $apb_scan]
set core_scan_outputs [delete_from_list [get_ports scan_out[*]] $apb_scan]
set_input_delay {*}$core -max 444.5 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 444.5 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports scan_in[12]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[12]]
set_output_delay {*}$apb -max 5000 [get_ports scan_out[12]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[12]]

# scan_en and scan_mode reach both clock domains and change only in shift, so
# the flow, which leaves them free, does not time them at all.
if {![info exists ::env(FLOW_TEST_INPUTS_FREE)]} {
  set_input_delay {*}$core -max 444.5 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
}

# Resets
# rst_n and presetn get an input delay only so that the timer has a start for
# them. The maximum delays below replace it.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# rst_n falls at any time and clears the synchronizer at once. The cleared
# output must reach the register behind it within one cycle, so that the
# update and drain ports close by the third edge after the pin falls.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# The release is resolved by the synchronizer's two stages, not by timing.
set_false_path -hold -from [get_ports rst_n]

# presetn is taken like rst_n, and its assertion must reach the pclk register
# behind the synchronizer within one APB cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# The release is resolved by the synchronizer's two stages, not by timing.
set_false_path -hold -from [get_ports presetn]

# Register bridge, APB to core
set request_sync [get_pins u_reg_core.u_request_sync.stage1*/D]
set held_request [get_pins {u_apb_slave.address*/CLK u_apb_slave.write*/CLK}]
# The request crosses into a two-flop synchronizer. We bound it by one core
# cycle, as every line into a synchronizer here, to keep the arrival early in
# the first stage's cycle.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# No hold check on the request, whose arrival the synchronizer resolves.
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Address, write flag and write data are loaded with the request and held
# until its acknowledge has fallen. The core samples them two synchronizer
# stages after the request, so a bound of one core cycle is enough.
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

# Read data and error are loaded with the acknowledge and held while it is up.
# The APB side samples them two pclk stages later, far beyond this bound.
set_max_delay 889 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# The held values do not change while the APB side can sample them.
set_false_path -hold -from $held_response -to [get_clocks pclk]

# Core reset state
set core_reset_sync [get_pins u_apb_slave.u_core_reset_sync.stage1*/D]
# The core's reset state crosses into the APB side's synchronizer, bound as the request.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to $core_reset_sync
# No hold check on the reset state, whose arrival the synchronizer resolves.
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync
