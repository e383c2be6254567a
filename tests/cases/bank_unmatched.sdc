# vue_bank functional constraints with a budget on drn_ready, a top port that the bank lacks

source [file join [file dirname [info script]] ../../constraints/vue_bank/func.sdc]

set_input_delay -clock clk -max 80 [get_ports drn_ready]
