# Scan walk on a placed bank whose chain tail shares a buffer with logic
#
# In the copy in memory, the buffer after one chain's last flop on the way
# to scan_out also drives a functional load of that flop. The flow's walk must
# leave that buffer on the old last flop and pass. With SCAN_WALK_RULE=faulty
# the new last flop takes the buffer, as the walk of top build C did, and
# the walk must stop with FLW-946.

read_db $::env(SCAN_WALK_DB)
source [file join [file dirname [info script]] .. .. flow lib scan_leaves.tcl]
set block [ord::get_db_block]

# A chain whose last flop drives logic from QN
set chosen ""
for {set index 0} {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$in_port getNet]
  set last ""
  while {[set next [vue_scan_next $net]] ne ""} {
    set last [[lindex $next 0] getInst]
    set net [[$last findITerm QN] getNet]
  }
  if {$last eq ""} continue
  set tail [vue_scan_tail $net $out_port]
  if {$tail eq ""} continue
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![vue_scan_is_buffer [$term getInst]]
        && [[$term getMTerm] getName] ne "SI"} {
      set chosen [list $index $last $net $term $out_port $tail]
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  utl::error FLW 990 "No chain ends on a flop whose QN drives logic."
}
lassign $chosen index last net load out_port tail

# The shared buffer: the first on the way to scan_out, or a new one where
# QN drives the port itself
if {[llength $tail] > 1} {
  set buffer [[lindex $tail 0] getInst]
  set shared [[vue_scan_output $buffer] getNet]
} else {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master shared_tail_buffer]
  $buffer setLocation {*}[[$last getBBox] ll]
  $buffer setPlacementStatus PLACED
  set shared [odb::dbNet_create $block shared_tail_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $shared
  $out_port disconnect
  $out_port connect $shared
}
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
$load disconnect
$load connect $shared
puts "Chain $index: [$last getName] drives scan_out\[$index\] and $load_name through [$buffer getName]."

if {[info exists ::env(SCAN_WALK_RULE)] && $::env(SCAN_WALK_RULE) eq "faulty"} {
  proc vue_scan_tail_load {loads} {
    return [lindex $loads 0]
  }
}
if {[catch vue_scan_leaf_order message]} {
  puts "walk: stopped: $message"
} else {
  puts "walk: passed"
}
