# Hold-repair census: which paths the hold cells of a database serve
#
# Run by ORFS 'make run RUN_SCRIPT=...'; the corners are the run's CORNERS.
#   CENSUS_DB           database to read
#   CENSUS_SPEF         optional extraction of that database (a routed one)
#   CENSUS_CONSTRAINTS  Tcl files sourced in order after the database is read
#                       (the SDC, and at the top the flow's shift-path file)
#   CENSUS_TEST_FREE    1 leaves scan_en free as the flows do; 0 gives the
#                       committed SDC's own mode
#   CENSUS_PINS         optional list of pins to time, one per line (the
#                       pins column of an earlier census); without it the
#                       census finds the hold cells, groups them into chains
#                       and times the pins each chain drives
#   CENSUS_REPORT_PINS  optional file of pins, one per line, whose worst hold
#                       path is printed whole into CENSUS_OUT.paths
#   CENSUS_REMOVE_HOLD  1 removes the hold cells before timing, which gives
#                       the database as it stood before hold repair
#   CENSUS_OUT          tab-separated result
#
# Hold cells are the instances that repair_timing names hold<N>. A chain is a
# run of them from a driver that is not one to the pins that are not hold
# cells' inputs. Each such pin is timed by the worst hold path through it, at
# every corner of the run, and the path's start and end give its class.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc census_fail {message} {
  puts "CENSUS FAIL: $message"
  exit 1
}

foreach name {CENSUS_DB CENSUS_CONSTRAINTS CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    census_fail "$name is not set"
  }
}

proc hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Chains of hold cells
set chains {}
if {![info exists ::env(CENSUS_PINS)] || $::env(CENSUS_PINS) eq ""} {
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      census_fail "hold cell [$inst getName] has no input net"
    }
    set driver ""
    set driver_name "-"
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        set driver_name [term_name $term]
      }
    }
    foreach bterm [$input getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_name [$bterm getName]
      }
    }
    if {$driver ne "" && [hold_cell [$driver getInst]]} {
      continue
    }
    # The first cell of a chain: follow its fanout through hold cells.
    set cells {}
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
      set cell [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend cells [[$cell getMaster] getName]
      set out [[$cell findITerm Y] getNet]
      if {$out eq "NULL"} continue
      foreach term [$out getITerms] {
        if {![$term isInputSignal]} continue
        if {[hold_cell [$term getInst]]} {
          lappend pending [$term getInst]
        } else {
          lappend sinks [term_name $term]
        }
      }
      foreach bterm [$out getBTerms] {
        lappend sinks [$bterm getName]
      }
    }
    lappend chains [list [$inst getName] $driver_name $cells $sinks]
  }
  set pins {}
  foreach chain $chains {
    lappend pins {*}[lindex $chain 3]
  }
  set pins [lsort -unique $pins]
} else {
  set file [open $::env(CENSUS_PINS)]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  close $file
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
set removed 0
if {[info exists ::env(CENSUS_REMOVE_HOLD)] && $::env(CENSUS_REMOVE_HOLD)} {
  set names {}
  foreach inst $hold_cells {
    lappend names [$inst getName]
  }
  # remove_buffers takes names: given objects it finds none, and then
  # removes every buffer of the design.
  set count [llength [$block getInsts]]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    census_fail "remove_buffers took out $removed cells for [llength $names] hold cells"
  }
  foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
      census_fail "hold cell [$inst getName] is still in the design after remove_buffers"
    }
  }
}

# Constraints and parasitics
# The parasitics come first, since the SDC picks its reference register by
# the clock arrivals, and again after the SDC, whose loads on the ports a
# session times wrongly until they are read again.
proc census_parasitics {} {
  if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CENSUS_SPEF)
    }
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
}
if {![info exists ::env(CENSUS_TEST_FREE)] || !$::env(CENSUS_TEST_FREE)} {
  unset -nocomplain ::env(FLOW_TEST_INPUTS_FREE)
} else {
  set ::env(FLOW_TEST_INPUTS_FREE) 1
}
set ::clock_tree_built 1
census_parasitics
source /opt/signoff/sdc.tcl
foreach file $::env(CENSUS_CONSTRAINTS) {
  source $file
}
set_propagated_clock [all_clocks]
census_parasitics

# The worst hold path through each pin
proc clock_net {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk}} {
      set net [$term getNet]
      if {$net ne "NULL"} {
        return [$net getName]
      }
    }
  }
  return ""
}

proc pin_kind {pin_name} {
  set block [ord::get_db_block]
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return missing
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return logic
}

set out [open $::env(CENSUS_OUT) w]
puts $out "pin\tslack_ps\tstart\tend\tstart_clock_net\tend_clock_net"
set untimed 0
foreach pin_name $pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    puts $out "$pin_name\t-\t-\t-\t-\t-"
    incr untimed
    continue
  }
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  }
  if {![llength $paths]} {
    puts $out "$pin_name\t-\t-\t-\t-\t-"
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [format %.2f [get_property $path slack]]
  # The timer's names lack the database's escapes, so the instance is taken
  # from the pin object itself.
  set start_net ""
  set end_net ""
  foreach side {startpoint endpoint} {
    set point [get_property $path $side]
    set cell [get_cells -quiet -of_objects $point]
    if {$cell ne ""} {
      set net [clock_net [sta::sta_to_db_inst $cell]]
      if {$side eq "startpoint"} {
        set start_net $net
      } else {
        set end_net $net
      }
    }
  }
  puts $out "$pin_name\t$slack\t$start\t$end\t[expr {$start_net eq {} ? {-} : $start_net}]\t[expr {$end_net eq {} ? {-} : $end_net}]"
}
close $out

# Whole paths for a few pins, as the timer prints them
if {[info exists ::env(CENSUS_REPORT_PINS)] && $::env(CENSUS_REPORT_PINS) ne ""} {
  set file [open $::env(CENSUS_REPORT_PINS)]
  set report_pins [split [string trim [read $file]] \n]
  close $file
  set file [open $::env(CENSUS_OUT).paths w]
  close $file
  foreach pin_name $report_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set file [open $::env(CENSUS_OUT).paths a]
      puts $file "No pin $pin_name in this database."
      close $file
      continue
    }
    report_checks -through $pin -path_delay min -format full_clock_expanded -digits 2 \
      -fields {slew cap} >> $::env(CENSUS_OUT).paths
  }
}

if {[llength $chains]} {
  set file [open $::env(CENSUS_OUT).chains w]
  puts $file "first\tdriver\tcells\tmasters\tpins"
  foreach chain $chains {
    lassign $chain first driver cells sinks
    puts $file "$first\t$driver\t[llength $cells]\t[join $cells ,]\t[join $sinks ,]"
  }
  close $file
}
utl::info FLW 990 "Census of $::env(CENSUS_DB): [llength $hold_cells] hold cells, [llength $chains] chains, [llength $pins] pins timed, $untimed untimed, $removed removed."
report_worst_slack -min
