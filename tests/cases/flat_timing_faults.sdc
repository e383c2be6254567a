# Faults for make flat-timing-faults, read after the top's functional constraints

# Uncertainty far beyond the period
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 600 [get_clocks clk]

# One bank's clock tree four times slower
set_timing_derate -clock -early 4.0 -cell_delay [get_cells u_bank5/*]
set_timing_derate -clock -late 4.0 -cell_delay [get_cells u_bank5/*]
set_timing_derate -clock -early 4.0 -net_delay [get_nets u_bank5/*]
set_timing_derate -clock -late 4.0 -net_delay [get_nets u_bank5/*]
