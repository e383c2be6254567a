# vue_bank scan shift mode, constraint revision 2 (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift: every scan flop takes its scan input and every clock gate is open.
# scan_mode is read nowhere in the bank, so it needs no value here.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port at half the shift period. The earliest arrivals are those of
# the functional mode, since the same top-side registers and clock tree serve
# both modes.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min -60 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min -75 [all_outputs]
