# Counters ECO: the nets in the route's markers, and the nets left open, routed again in a session of their own

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_counters_route.odb
set block [ord::get_db_block]
set round $::env(COUNTERS_ECO_ROUND)
set last_report $::env(REPORTS_DIR)/6_counters_route_drc_[expr {$round - 1}].rpt
set route_report $::env(REPORTS_DIR)/6_counters_route_drc_$round.rpt

# Helpers
proc eco_marker_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

proc eco_open_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_box_guides {net} {
  global block
  set tech [[ord::get_db] getTech]
  set margin [ord::microns_to_dbu 2]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  set die [$block getDieArea]
  set rect [odb::new_Rect [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  $net clearGuides
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

# The routed start nets keep no guides, so the detailed route cannot move a
# start wire that lies where a new wire must reach a pin, and a changed net
# whose two pins lie in one global-route cell can come out of the
# incremental global route without guides and stay open. Touching such nets
# for another incremental global route gave them no guides (trials 4 to 6).
# Each is given a guide of its own instead, its pins' bounding box and 2 um
# on M1 to M5, and the route runs with four passes, since only those nets
# are left to route.
set again {}
foreach name [eco_marker_nets $last_report] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getITerms]]} continue
  dict set again $name $net
}
set open_nets [eco_open_nets]
foreach net $open_nets {
  dict set again [$net getName] $net
}
set markers [open $last_report]
set count [regexp -all {violation type:} [read $markers]]
close $markers
utl::info FLW 979 "Counters ECO, round $round: $count markers and [llength $open_nets] open nets; [dict size $again] nets routed again."
dict for {name net} $again {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  eco_box_guides $net
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
set start [clock seconds]
detailed_route -droute_end_iter 4 -output_drc $route_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

# What is left, for the next round and the summary
set markers [open $route_report]
set left [regexp -all {violation type:} [read $markers]]
close $markers
set log [open $::env(RESULTS_DIR)/6_counters_rounds.txt a]
puts $log [list $round $count [llength $open_nets] [dict keys $again] $left [llength [eco_open_nets]] \
  [expr {([clock seconds] - $start) / 60}]]
close $log
utl::info FLW 980 "Counters ECO, round $round: $left markers and [llength [eco_open_nets]] open nets left."
set file [open $::env(RESULTS_DIR)/6_counters_left.txt w]
puts $file "$left [llength [eco_open_nets]]"
close $file
write_db $::env(RESULTS_DIR)/6_0_counters_route.odb
write_db $::env(RESULTS_DIR)/6_0_counters_5_route_again_$round.odb
