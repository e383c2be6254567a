# vue shift paths in the flow's own timing
#
# The flow leaves scan_en and scan_mode free (FLOW_TEST_INPUTS_FREE), so that
# its hold repair sees the shift paths, and so times those paths at the
# functional period of 889 ps. Sign-off times them in shift mode, at the
# 10 ns shift period (constraints/vue/shift.sdc). At 889 ps the chains' hops
# between the banks and the scan ports read down to -413 ps at the tree stage,
# and the setup repair of the tree and global route stages spent its passes
# on them. For the flow alone, their setup check moves to the eleventh edge
# (11 x 889 ps is within the shift period) and their hold check stays at the
# launching edge. A scan data pin (SI, a bank's scan_in) and a scan_out port
# are read only while scan_en is high, that is in shift; in functional mode
# sign-off holds scan_en at 0. Sign-off does not read this file.

set shift_ends [concat [get_pins -hierarchical */SI] [get_pins u_bank*/scan_in*] [get_ports scan_out*]]
set_multicycle_path -setup 11 -to $shift_ends
set_multicycle_path -hold 10 -to $shift_ends
utl::info FLW 979 "Shift paths to [llength $shift_ends] scan data pins and ports timed at the shift period."
