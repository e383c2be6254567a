# vue_bank functional mode, constraint revision 2 (ps, fF)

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
# captures every output. Its clock to QN and the inverter behind it take 69 ps
# at SS and 34 ps at FF, and up to 25 um of wire to the pin adds under 10 ps.
# Revision 2 comes from flat timing of both routed levels, where the bank's
# registers were clocked up to about 30 ps after their link registers at FF
# and inputs missed hold by up to 54.6 ps against revision 1. The top now
# holds each bank's mean register arrival to between 20 ps before and 45 ps
# after the mean arrival at its link registers, at SS and at FF, and keeps
# each link register within 25 ps of that mean. The 5% derates on the clock
# paths that the two sides do not share (about 350 ps at FF, 560 ps at SS)
# add 18 ps at FF and 28 ps at SS. An input then arrives from
# 32 - 45 - 25 - 18 = -56 ps on, and by 20 + 25 + 72 + 10 + 28 = 155 ps. An
# output must reach the link register's setup (16 ps), the wire and a buffer
# (34 ps) up to 45 + 25 + 28 ps early, and hold its old value until
# 20 + 25 + 8 + 18 ps after the edge.
set outside [at_mean_arrival clk]

# Requests and credit
set request_inputs [get_ports {req_valid req_index[*] req_value[*]}]
set_input_delay {*}$outside -max 160 $request_inputs
set_input_delay {*}$outside -min -60 $request_inputs
set_output_delay {*}$outside -max 150 [get_ports req_credit]
set_output_delay {*}$outside -min -75 [get_ports req_credit]

# Reset, configuration, commands and status
set control_inputs [get_ports {rst_n cfg_op cfg_init[*] cmd_init cmd_flush}]
set status_outputs [get_ports {sts_done sts_merge sts_rmw}]
set_input_delay {*}$outside -max 160 $control_inputs
set_input_delay {*}$outside -min -60 $control_inputs
set_output_delay {*}$outside -max 150 $status_outputs
set_output_delay {*}$outside -min -75 $status_outputs

# Drain
set drain_inputs [get_ports {drn_req drn_addr[*] drn_clear}]
set drain_outputs [get_ports {drn_valid drn_data[*]}]
set_input_delay {*}$outside -max 160 $drain_inputs
set_input_delay {*}$outside -min -60 $drain_inputs
set_output_delay {*}$outside -max 150 $drain_outputs
set_output_delay {*}$outside -min -75 $drain_outputs

# Test ports, timed in this mode at half the core period
# scan_en reaches the SE pin of every flop. It changes only between shift and
# capture, where the tester allows a whole shift cycle, so it keeps the
# earliest arrival of revision 1, and no delay goes in front of 3,000 pins.
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 445 $test_inputs
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min -60 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -75 [get_ports {scan_out[*]}]
