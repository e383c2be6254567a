# vue scan flops, and the constraints read again after them

source [file join [file dirname [info script]] .. lib scan_flops.tcl]

# The swap re-creates every flop, so the SDC exceptions that name flop pins
# are left without them, and the stage would write them out unreadable. We
# clear the timer's constraints and read the SDC again.
sta::clear_sta
read_sdc $::env(TOP_SDC_FILE)
