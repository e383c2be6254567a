# vue after the clock tree: bank clock trunk, port budgets on the built tree, then repair

# The bank trunk measures each bank's link registers with the clocks
# propagated, before the SDC is read again. The port delays count from the
# registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# The update ports' skid gates
# The tree builder puts the clock gates on its macro tree, with wires of up
# to 152 um between buffers. In release 1.1 the leaf buffer of lanes 0 and 1
# took its clock over 126 um of M5 down the spine, and the routed top gave
# that stage 36 ps more than the estimate at FF (runs/vue-port-clock.rst).
# Loads on the port gates' paths farther than TOP_CLOCK_WIRE_LENGTH um from
# their driver get a chain of repeaters, so that the delay sits in cells,
# and as many of the tree builder's delay buffers on those paths are
# bypassed. Repeaters on every clock net spread the register tree's
# arrivals from 198 to 263 ps, and on the whole gate tree they left the
# gated registers 42 ps late.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] gate_wires.tcl]
set port_gates {}
foreach name [vue_port_captures] {
  if {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    lappend port_gates $name
  }
}
set repeaters [vue_gate_wires $::env(TOP_CLOCK_WIRE_LENGTH) [vue_gate_paths $port_gates]]
set bypassed [vue_bypass_delay_buffers $port_gates $repeaters]
utl::info FLW 962 "[llength $port_gates] port gates: $repeaters repeaters on long wires, $bypassed delay buffers bypassed."
estimate_parasitics -placement
source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
vue_clock_sinks
estimate_parasitics -placement
source [file join [file dirname [info script]] skew_trim.tcl]
source [file join [file dirname [info script]] bank_clocks.tcl]
read_sdc $::env(TOP_SDC_FILE)

# Hold margin on the input ports alone
# TOP_PORT_HOLD_MARGIN moves every data input's earliest arrival that many ps
# before the SDC's, for the flow alone (the tree stage and, by the SDC that
# this stage writes, the global route), so that the flat design's earlier
# reference still finds them met.
if {[env_var_exists_and_non_empty TOP_PORT_HOLD_MARGIN]} {
  set margin $::env(TOP_PORT_HOLD_MARGIN)
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[12]}]
  set core_inputs [get_ports {upd*_valid upd*_data[*] drn_ready}]
  set core_inputs [concat $core_inputs [delete_from_list [get_ports scan_in[*]] [get_ports scan_in[12]]]]
  set_input_delay {*}$core -min [expr {-$margin}] $core_inputs
  set_input_delay {*}$apb -min [expr {-$margin}] $apb_inputs
  utl::info FLW 978 "Hold margin of $margin ps on the input ports in the flow."
}
source [file join [file dirname [info script]] shift_paths.tcl]

# Scan chains by clock leaf (scan_leaves.tcl), with SCAN_LEAF_ORDER=1
if {[env_var_exists_and_non_empty SCAN_LEAF_ORDER] && $::env(SCAN_LEAF_ORDER)} {
  source [file join [file dirname [info script]] .. lib scan_leaves.tcl]
  vue_scan_leaf_order
}
estimate_parasitics -placement

# Hold repair
# The scan chains join neighbouring registers QN to SI with no logic between,
# and with the register tree's long latency their hold misses run to about
# 100 ps at 3,000 endpoints. Delay cells (HB*, among the platform's barred
# xp cells) take a third of the buffers that plain buffers would.
source [file join [file dirname [info script]] port_nets.tcl]
utl::info FLW 977 "[vue_split_port_loads] register loads of input buffers given a branch of their own."
estimate_parasitics -placement

# Long wires
# Two-pin runs of 140 to 145 um, routed wholly on M3 up the spine, reached
# 333 and 349 ps of slew at SS once extracted, over the 320 ps limit that the
# estimate after the global route, with 40% in hand, had kept. Every signal
# net longer than 100 um is split here, on the placement's estimate: the same
# repair after the global route took over 40 minutes for 13,000 of 28,000
# nets.
repair_design -max_wire_length 100
estimate_parasitics -placement
repair_timing_helper -setup
set hold_sizing [expr {[env_var_exists_and_non_empty TOP_HOLD_SIZING] && $::env(TOP_HOLD_SIZING)}]
if {$hold_sizing} {
  source [file join [file dirname [info script]] .. lib hold_cells.tcl]
} else {
  unset_dont_use [get_lib_cells */HB*]
}

# Hold buffers go behind the input buffers, on the branches that need them.
# Placed between a port and its input buffer, one delayed every branch of the
# port, and an update port's setup path to its port register carried a
# 145 ps delay cell that only the skid register's short branch needed.
foreach net [vue_port_nets] {
  $net setDoNotTouch 1
}
if {$hold_sizing} {
  vue_hold_repair -max_buffer_percent 50
} else {
  repair_timing_helper -hold -max_buffer_percent 50
}
foreach net [vue_port_nets] {
  $net setDoNotTouch 0
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
