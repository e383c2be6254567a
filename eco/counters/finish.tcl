# Counters ECO: checks, fill, extraction and figures of the routed change, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]
set start_dir $::env(COUNTERS_ECO_START)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_counters_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(TOP_ROOT)/flow/vue/shift_paths.tcl
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] figures.tcl]
source $::env(RESULTS_DIR)/6_counters_state.tcl
set route_report $::env(REPORTS_DIR)/6_counters_route_drc_[expr {[llength [glob -nocomplain $::env(REPORTS_DIR)/6_counters_route_drc_*.rpt]] - 1}].rpt

proc eco_log {line} {
  global summary_lines
  lappend summary_lines $line
  puts $line
}

proc eco_save {step} {
  write_db $::env(RESULTS_DIR)/6_0_counters_$step.odb
  eco_log "Saved 6_0_counters_$step.odb"
}

# Cells of the start, by release 1.2's routed top
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_dir/6_final.odb
set start_masters {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start_db

# Antennas
# No trial had an antenna violation on the new wires, so this session only
# checks, and the sign-off judges the result.
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_counters_antennas.rpt]} {
  utl::warn FLW 981 "Counters ECO: antenna violations, see 6_counters_antennas.rpt."
}

if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  eco_save unrouted
  utl::error FLW 977 "Counters ECO: [llength $unrouted] unrouted nets: [lrange $unrouted 0 19]"
}
foreach entry $ndr_rules {
  lassign $entry name rule
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}
set route_violations [regexp -all {violation type:} [read [set markers [open $route_report]]]]
close $markers
set rounds {}
if {[file exists $::env(RESULTS_DIR)/6_counters_rounds.txt]} {
  set file [open $::env(RESULTS_DIR)/6_counters_rounds.txt]
  set rounds [split [string trim [read $file]] \n]
  close $file
}
set moved_start_nets {}
foreach entry $rounds {
  lassign $entry round count open nets left left_open minutes
  incr route_minutes $minutes
  foreach name $nets {
    if {$name ni $changed_nets && $name ni $moved_start_nets} {
      lappend moved_start_nets $name
    }
  }
  eco_log "Route again, round $round: $count markers and $open open nets before, [llength $nets] nets routed, $left markers and $left_open open nets after, $minutes min"
}
set rerouted [lsort -unique [concat $changed_nets $moved_start_nets]]
eco_log "Detailed route: $route_violations violations left, $route_minutes min in all"
eco_save 6_routed

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction in a session of its own, since extract_parasitics rewrites the
# wires that it reads
set script [open $::env(RESULTS_DIR)/6_1_fill_rcx.tcl w]
puts $script "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $::env(RESULTS_DIR)/6_1_fill.spef"
close $script
exec $::env(OPENROAD_EXE) -no_splash -exit -threads 1 $::env(RESULTS_DIR)/6_1_fill_rcx.tcl \
  >& $::env(LOG_DIR)/6_0_counters_rcx.log
file delete $::env(RESULTS_DIR)/6_1_fill_rcx.tcl
read_spef -corner slow $::env(RESULTS_DIR)/6_1_fill.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_1_fill.spef
set after [eco_figures after]

# Cells and nets of the change
set new_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $start_masters $name]} {
    lappend new_cells $inst
  } elseif {[dict get $start_masters $name] ne $master} {
    lappend resized $name
  }
}
set kinds {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr kinds $kind
}
set rerouted [lsort -unique $rerouted]

# Summary
set summary [open $::env(REPORTS_DIR)/6_counters_summary.rpt w]
puts $summary "Counters ECO of $start_dir/6_final.odb\n"
foreach line $summary_lines {
  puts $summary $line
}
puts $summary ""
puts $summary [format "%-32s %-40s %s" Figure Before After]
foreach {check label unit} {
  slew "Max slew at SS, pins" ps
  capacitance "Max capacitance at SS, pins" fF
  hold "Hold at FF, endpoints" ps
  setup "Setup at SS, test inputs free" ps
} {
  set row [list $label]
  foreach figures [list $before $after] {
    lassign [dict get $figures $check] count slack pin value
    if {$count == 0} {
      lappend row "none over"
    } elseif {$check in {slew capacitance}} {
      lappend row "$count, worst $value $unit at $pin"
    } else {
      lappend row "$count, worst $slack $unit at $pin"
    }
  }
  puts $summary [format "%-32s %-40s %s" {*}$row]
}
puts $summary [format "%-32s %-40s %s" "Worst setup, worst hold (ps)" \
  "[dict get $before setup_worst], [dict get $before hold_worst]" "[dict get $after setup_worst], [dict get $after hold_worst]"]
puts $summary ""
puts $summary "Cells added: [llength $new_cells] ([dict get $kinds logic] logic, [expr {[dict exists $kinds buffers] ? [dict get $kinds buffers] : 0}] buffers and delay cells); start cells resized: [llength $resized]"
puts $summary "Nets routed again: [llength $rerouted], of which [llength $moved_start_nets] unchanged start nets in the way of new wires: $moved_start_nets"
puts $summary "Finish: [expr {([clock seconds] - $eco_start) / 60}] min"
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_counters_summary.rpt]

# Worst paths through the new cells
set through [get_pins -quiet -of_objects [get_cells eco_counters_*] -filter "direction == output"]
report_checks -path_delay max -through $through -corner slow -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_counters_paths.rpt
report_checks -path_delay min -through $through -corner fast -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(REPORTS_DIR)/6_counters_paths.rpt
