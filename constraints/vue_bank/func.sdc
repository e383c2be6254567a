# vue_bank functional mode, constraint revision 1 (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test inputs
# The implementation flow sets FLOW_TEST_INPUTS_FREE, so that its repairs see
# the shift paths as well. scan_mode is read nowhere in the bank.
if {![info exists ::env(FLOW_TEST_INPUTS_FREE)]} {
  # Functional mode: scan flops take their data inputs, clock gates their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The step that writes the bank's timing views sets clock_driver to 0 before
# it reads this file. write_timing_model would count the clock port's driver
# into every arc, where at the top the clock tree drives the pin instead.
if {![info exists ::clock_driver]} {
  set ::clock_driver 1
}
set driven_inputs [all_inputs]
if {!$::clock_driver} {
  set driven_inputs [delete_from_list $driven_inputs [get_ports clk]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs
set_load 5 [all_outputs]

# Link budgets
# A top-side link register beside the bank's pins launches every input and
# captures every output. At SS its clock to QN and the inverter behind it take
# 69 ps, and up to 25 um of wire to the pin adds under 10 ps, so an input
# arrives 80 ps after the edge. At FF the same path takes 34 ps, so 30 ps is
# the earliest. An output has the link register's setup (16 ps at SS), the wire
# and one top-side buffer to cover, 50 ps in all. Its hold (8 ps at FF) is kept
# with no credit for the wire, so the earliest output delay is -10 ps.
set outside [at_mean_arrival clk]

# Requests and credit
set request_inputs [get_ports {req_valid req_index[*] req_value[*]}]
set_input_delay {*}$outside -max 80 $request_inputs
set_input_delay {*}$outside -min 30 $request_inputs
set_output_delay {*}$outside -max 50 [get_ports req_credit]
set_output_delay {*}$outside -min -10 [get_ports req_credit]

# Reset, configuration, commands and status
set control_inputs [get_ports {rst_n cfg_op cfg_init[*] cmd_init cmd_flush}]
set status_outputs [get_ports {sts_done sts_merge sts_rmw}]
set_input_delay {*}$outside -max 80 $control_inputs
set_input_delay {*}$outside -min 30 $control_inputs
set_output_delay {*}$outside -max 50 $status_outputs
set_output_delay {*}$outside -min -10 $status_outputs

# Drain
set drain_inputs [get_ports {drn_req drn_addr[*] drn_clear}]
set drain_outputs [get_ports {drn_valid drn_data[*]}]
set_input_delay {*}$outside -max 80 $drain_inputs
set_input_delay {*}$outside -min 30 $drain_inputs
set_output_delay {*}$outside -max 50 $drain_outputs
set_output_delay {*}$outside -min -10 $drain_outputs

# Test ports, timed in this mode at half the core period
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 445 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
