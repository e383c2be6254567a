# Counters ECO on release 1.2's routed top: saturating counters that a write sets

source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]
set prefix eco_counters

# Release 1.2's routed top
set start_dir $::env(COUNTERS_ECO_START)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_dir/6_final.odb
read_spef -corner slow $start_dir/6_final.spef
read_spef -corner fast $start_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(TOP_ROOT)/flow/vue/shift_paths.tcl
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# Start cells, their masters and the pins of every net
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
}

# Registers of the change, by name
# Every register of this top has only an inverted output (SDFHx1), so the
# logic below takes each register's QN net and works in that polarity.
proc eco_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set value_registers {}
set pipeline_registers {}
set found {}
foreach inst [$block getInsts] {
  set name [eco_plain_name $inst]
  if {[regexp {^u_counters\.u_(\w+)\.value\[(\d+)\]\$} $name -> counter bit]} {
    dict set value_registers $counter $bit $inst
  } elseif {[regexp {^u_counters\.u_(\w+)\.(events_seen|step)(\[\d+\])?\$} $name -> counter]} {
    dict lappend pipeline_registers $counter $inst
  } elseif {[regexp {^u_apb_slave\.(address|write_data)\[(\d+)\]\$} $name -> bus bit]} {
    dict set found $bus $bit $inst
  } elseif {[regexp {^(u_apb_slave\.write|u_reg_core\.armed|u_reg_core\.acknowledge|u_reg_core\.clear_counters|u_reg_core\.u_request_sync\.data_out|u_core_reset\.bank_aligned_reset)\$} $name -> register]} {
    dict set found $register $inst
  }
}

set counters {accepted dropped merged rmw stall drained}
foreach counter $counters {
  if {![dict exists $value_registers $counter] || [dict size [dict get $value_registers $counter]] != 32} {
    utl::error FLW 970 "Counters ECO: counter $counter has not 32 value registers."
  }
}
set pipeline_count [llength [concat {*}[dict values $pipeline_registers]]]
if {$pipeline_count != 42} {
  utl::error FLW 971 "Counters ECO: $pipeline_count pipeline registers found, 42 expected."
}
foreach {key count} {address 10 write_data 32} {
  if {![dict exists $found $key] || [dict size [dict get $found $key]] != $count} {
    utl::error FLW 972 "Counters ECO: u_apb_slave.$key has not $count registers."
  }
}
foreach register {u_apb_slave.write u_reg_core.armed u_reg_core.acknowledge u_reg_core.clear_counters
  u_reg_core.u_request_sync.data_out u_core_reset.bank_aligned_reset} {
  if {![dict exists $found $register]} {
    utl::error FLW 973 "Counters ECO: no register $register."
  }
}

proc eco_inverted_output {inst} {
  set term [$inst findITerm QN]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 974 "Counters ECO: [eco_plain_name $inst] has no connected QN."
  }
  return [$term getNet]
}

proc eco_data_net {inst} {
  set term [$inst findITerm D]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 975 "Counters ECO: [eco_plain_name $inst] has no connected D."
  }
  return [$term getNet]
}

# New cells and nets
proc eco_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set added {}
proc eco_cell {master name inputs output near} {
  global block db prefix added
  set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${name}_gate]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  [$cell findITerm Y] connect $output
  lassign [eco_center $near] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
  $cell setPlacementStatus PLACED
  lappend added $cell
  return $cell
}

proc eco_net {name} {
  global block prefix
  return [odb::dbNet_create $block ${prefix}_$name]
}

set summary_lines {}
proc eco_log {line} {
  global summary_lines
  lappend summary_lines $line
  puts $line
}

proc eco_save {step} {
  write_db $::env(RESULTS_DIR)/6_0_counters_$step.odb
  eco_log "Saved 6_0_counters_$step.odb after [expr {([clock seconds] - $::eco_start) / 60}] min"
}

set start_md5 [lindex [exec md5sum $start_dir/6_final.odb] 0]
eco_log "Start: $start_dir/6_final.odb, md5 $start_md5"

# Figures of the start
source [file join [file dirname [info script]] figures.tcl]
set before [eco_figures before]
eco_log "Before: setup [dict get $before setup_worst] ps, hold [dict get $before hold_worst] ps (all corners)"

# Global route records the changes from here on
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# Decode of a counter write
# The register core serves an access when the synchronized request is up,
# the core is armed and the acknowledge is down. Counter words are 0x020 to
# 0x034, word addresses 8 to 13.
proc eco_qn {register} {
  global found
  return [eco_inverted_output [dict get $found $register]]
}
set address_n {}
set address_registers {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set register [dict get $found address $bit]
  lappend address_registers $register
  lappend address_n [eco_inverted_output $register]
}
set handshake [list [dict get $found u_reg_core.u_request_sync.data_out] [dict get $found u_reg_core.armed] \
  [dict get $found u_reg_core.acknowledge] [dict get $found u_apb_slave.write]]
set decode_near [concat $handshake $address_registers]

set address {}
foreach bit {0 1 2 3} {
  set net [eco_net address_$bit]
  eco_cell INVx1_ASAP7_75t_R address_$bit [list A [lindex $address_n $bit]] $net [dict get $found address $bit]
  lappend address $net
}
set request_write [eco_net request_write]
eco_cell NOR3x1_ASAP7_75t_R request_write [list A [eco_qn u_reg_core.u_request_sync.data_out] \
  B [eco_qn u_reg_core.armed] C [eco_qn u_apb_slave.write]] $request_write $handshake
set address_high [eco_net address_high]
eco_cell AND4x1_ASAP7_75t_R address_high [list A [lindex $address_n 9] B [lindex $address_n 8] \
  C [lindex $address_n 7] D [lindex $address_n 6]] $address_high $address_registers
set address_middle [eco_net address_middle]
eco_cell AND4x1_ASAP7_75t_R address_middle [list A [lindex $address_n 5] B [lindex $address_n 4] \
  C [lindex $address 3] D [eco_qn u_reg_core.acknowledge]] $address_middle $decode_near

# Reset and clear win over a write
# The reset is taken from the net of its buffer tree whose buffer stands
# nearest the counters. A load on the register's own output, the root of
# that tree, took the top's worst setup path (the reset into the control)
# from +7.33 to +0.65 ps in the probe of the three-session stage.
set counters_center [eco_center [concat {*}[lmap counter $counters {dict values [dict get $value_registers $counter]}]]]
set reset_tap [eco_qn u_core_reset.bank_aligned_reset]
set best_distance ""
set nets [list $reset_tap]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    lassign [eco_center [list $inst]] x y
    set distance [expr {abs($x - [lindex $counters_center 0]) + abs($y - [lindex $counters_center 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set reset_tap $out
    }
    lappend nets $out
  }
}
eco_log "Reset taken from [$reset_tap getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from the counters' middle"
set counting [eco_net counting]
eco_cell AND2x2_ASAP7_75t_L counting [list A $reset_tap \
  B [eco_qn u_reg_core.clear_counters]] $counting [list [dict get $found u_reg_core.clear_counters]]
set counter_write [eco_net counter_write]
eco_cell AND3x1_ASAP7_75t_R counter_write [list A $request_write B $address_high C $address_middle] \
  $counter_write $decode_near

# Write data, true polarity, once for all six counters
set write_data {}
foreach bit [lsort -integer [dict keys [dict get $found write_data]]] {
  lappend write_data [eco_net write_data_$bit]
}

# Each counter
set value_cells 0
set pipeline_cells 0
foreach counter $counters code {0 1 2 3 4 5} {
  set registers [lmap bit [lsort -integer [dict keys [dict get $value_registers $counter]]] {
    dict get $value_registers $counter $bit
  }]
  set near [concat $registers [dict get $pipeline_registers $counter]]

  # Write strobe of this counter and its complement
  # The reset and the clear enter last, in the strobe's own gate. Through
  # the shared write decode and an inverter they gave trial 8 its worst
  # setup path, 0.83 ps short at the value registers.
  set select {}
  foreach bit {0 1 2} {
    lappend select [expr {($code >> $bit) & 1 ? [lindex $address $bit] : [lindex $address_n $bit]}]
  }
  set selected [eco_net ${counter}_selected]
  eco_cell AND3x1_ASAP7_75t_R ${counter}_selected [list A [lindex $select 2] B [lindex $select 1] \
    C [lindex $select 0]] $selected $near
  set load [eco_net ${counter}_load]
  eco_cell AND3x1_ASAP7_75t_L ${counter}_load [list A $counter_write B $selected C $counting] $load $near
  set keep [eco_net ${counter}_keep]
  eco_cell NAND3x1_ASAP7_75t_L ${counter}_keep [list A $counter_write B $selected C $counting] $keep $near

  # Saturation: the register's bit 31 is 1 and the adder's bit 31 is 0
  # Outside a write, the value bits take the adder's bit or the saturation,
  # so the strobe is not in this path.
  set top_bit [lindex $registers 31]
  set old_top [eco_data_net $top_bit]
  set wrapped [eco_net ${counter}_wrapped]
  eco_cell NOR2x1_ASAP7_75t_R ${counter}_wrapped [list A [eco_inverted_output $top_bit] B $old_top] \
    $wrapped [list $top_bit]
  set saturate [eco_net ${counter}_saturate]
  eco_cell AND2x2_ASAP7_75t_L ${counter}_saturate [list A $counting B $wrapped] $saturate $registers

  # Value registers
  # An OA21 and an AO21 a bit rather than one AO221: in trials 2 to 5 every
  # marker that the detailed route could not clear lay on an AO221, whose
  # five input pins under the start's M2 wires left too few access points.
  foreach register $registers bit [lsort -integer [dict keys [dict get $value_registers $counter]]] {
    set old [eco_data_net $register]
    set kept [eco_net ${counter}_kept_$bit]
    set next [eco_net ${counter}_value_$bit]
    [$register findITerm D] disconnect
    eco_cell OA21x2_ASAP7_75t_R ${counter}_kept_$bit [list A1 $old A2 $saturate B $keep] $kept [list $register]
    eco_cell AO21x1_ASAP7_75t_R ${counter}_value_$bit [list A1 $load A2 [lindex $write_data $bit] B $kept] \
      $next [list $register]
    [$register findITerm D] connect $next
    incr value_cells 2
  }

  # Pipeline registers empty on a write
  foreach register [dict get $pipeline_registers $counter] {
    set old [eco_data_net $register]
    set name [string map {[ _ ] {}} [regsub {^u_counters\.u_\w+\.(\w+(\[\d+\])?)\$.*$} [eco_plain_name $register] {\1}]]
    set next [eco_net ${counter}_${name}]
    [$register findITerm D] disconnect
    eco_cell AND2x2_ASAP7_75t_R ${counter}_${name} [list A $old B $keep] $next [list $register]
    [$register findITerm D] connect $next
    incr pipeline_cells
  }
}

# Write data inverters, at the middle of their loads
foreach bit [lsort -integer [dict keys [dict get $found write_data]]] net $write_data {
  set loads [lmap term [$net getITerms] { $term getInst }]
  eco_cell INVx1_ASAP7_75t_R write_data_$bit [list A [eco_inverted_output [dict get $found write_data $bit]]] \
    $net $loads
}
global_connect
set logic_cells [llength $added]
eco_log "Logic: $logic_cells cells ($value_cells OA21 and AO21 at value registers, $pipeline_cells AND2 at pipeline registers, [expr {$logic_cells - $value_cells - $pipeline_cells}] for the decode, the write data and each counter's strobe and saturation)"
eco_save 1_logic

# Legalize the new cells alone
# The new cells get two sites of room on each side. Set abutting beside the
# counter registers, in the trial without it, their pins and the start wires
# over them left 120 shorts and spacing markers on M2 and M3 that ten passes
# of the detailed route did not clear.
proc eco_legalize {} {
  global block start_masters
  set padded {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
      lappend padded [string map {\\ {}} [$inst getName]]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left 2 -right 2
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalize
eco_save 2_placed

# Repairs on the new and changed nets
# Every start cell and every net whose pins did not change is held, so that
# the repairs buffer and size only what the ECO made.
proc eco_changed_nets {} {
  global block start_pins start_masters
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap term [$net getITerms] { $term getName }]]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      lappend changed $net
      continue
    }
    foreach term [$net getITerms] {
      if {![dict exists $start_masters [[$term getInst] getName]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set changed {}
foreach net [eco_changed_nets] {
  dict set changed [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
set count_before [llength [$block getInsts]]
# Routed slews ran 30% over the placement estimate in the timing ECO, hence the margin
repair_design -slew_margin 30 -verbose
set design_cells [expr {[llength [$block getInsts]] - $count_before}]
set count_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 20 -verbose
set setup_cells [expr {[llength [$block getInsts]] - $count_before}]
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -verbose
set hold_cells [expr {[llength [$block getInsts]] - $count_before}]
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
eco_legalize
eco_log "Repair: $design_cells buffers for slew, capacitance and fanout, $setup_cells for setup, $hold_cells for hold"
eco_save 3_repaired

# Wires of the changed nets
set changed_nets [eco_changed_nets]
set rerouted {}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_counters_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
eco_log "Global route: [llength $rerouted] nets routed again (new, or with pins added or moved)"
eco_save 4_global_route

# Detailed route, with the route stage's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_report $::env(REPORTS_DIR)/6_counters_route_drc.rpt
lappend route_args -output_drc $route_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
set route_start [clock seconds]

# The clock nets' non-default rules are taken off for the route, as in the
# timing ECO: in a fresh session the router holds their pins to the rule and
# reads spacing markers against the rails that the route stage never had.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

# A pin of an unchanged net can lose its access points next to a new cell
# (DRT-1231). That net's wires are removed and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set blocked [regexp -all -inline {DRT-1231\][^\n]*?(\S+)/(\S+) \(} $route_log]
  if {$attempt == 3 || ![llength $blocked]} {
    error $message
  }
  foreach {match inst_name term_name} $blocked {
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
      utl::warn FLW 976 "Counters ECO: [$net getName] routed again for its pin $inst_name/$term_name."
    }
  }
}

# State for the sessions that follow
# The detailed router keeps its state from the first route in its session:
# in trial 7 the routes of the marker nets that followed in the same session
# left 43 markers, where sessions that read the database afresh cleared them
# all. The later routes and the finish run in sessions of their own
# (route_again.tcl, finish.tcl), and this session hands them what it knows.
set markers [open $route_report]
set route_violations [regexp -all {violation type:} [read $markers]]
close $markers
eco_log "Detailed route: $route_violations violations, [expr {([clock seconds] - $route_start) / 60}] min"
write_db $::env(RESULTS_DIR)/6_0_counters_route.odb
eco_save 5_first_route
set state [open $::env(RESULTS_DIR)/6_counters_state.tcl w]
puts $state [list set summary_lines $summary_lines]
puts $state [list set before $before]
puts $state [list set changed_nets [lsort -unique $rerouted]]
puts $state [list set ndr_rules [lmap entry $ndr_nets {list [[lindex $entry 0] getName] [[lindex $entry 1] getName]}]]
puts $state [list set route_minutes [expr {([clock seconds] - $route_start) / 60}]]
close $state
file copy -force $route_report $::env(REPORTS_DIR)/6_counters_route_drc_0.rpt
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
set left [open $::env(RESULTS_DIR)/6_counters_left.txt w]
puts $left "$route_violations $open_nets"
close $left
