# Faults for make flat-timing-faults, read after the top's functional constraints

# A path inside one bank copy held to 100 ps, which no path meets: setup fails
# at SS on this endpoint in u_bank3 alone, and in no other copy
set_max_delay 100 -to [get_pins {u_bank3/u_rmw.forward_s3$_DFF_P_/D}]

# A path inside the top that must take at least 600 ps: hold fails at FF on
# this endpoint
set_min_delay 600 -to [get_pins {u_control.drain_start$_SDFF_PP0_/D}]
