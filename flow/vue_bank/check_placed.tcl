# Placed vue_bank for CI: constraints as read, macro placement and supply pins
# Run by ORFS 'make run' with CORNERS=slow. BANK_PLACED_DB and BANK_SDC name
# other inputs than the placed database and the functional SDC.

source $::env(SCRIPTS_DIR)/load.tcl
set placed [expr {[info exists ::env(BANK_PLACED_DB)] ? $::env(BANK_PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc [expr {[info exists ::env(BANK_SDC)] ? $::env(BANK_SDC) : $::env(SDC_FILE)}]
set misses 0

proc item {name passed detail} {
  global misses
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

# Each check runs on its own, and one that stops with an error is a miss.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "could not be checked: $message"
  }
}

# Inputs
foreach path [list $placed $sdc] {
  item "input" [file readable $path] $path
}
if {$misses} {
  puts "check_placed: $misses misses"
  exit 1
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed
set block [ord::get_db_block]

# Constraints as read
# The SDC is read as sign-off reads it, so scan_en is held in functional mode.
unset -nocomplain ::env(FLOW_TEST_INPUTS_FREE)
check "sdc objects" {
  if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
    error "read_sdc stopped: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
  item "sdc objects" [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings on reading [file tail $sdc]: [join [lrange $warnings 0 4] {; }]" : "[file tail $sdc] read with no warning"}]
}

check "constrained" {
  tee -variable setup_log -quiet {check_setup -verbose}
  set warnings [regexp -all -inline -line {^Warning: .*$} $setup_log]
  item "constrained" [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? [join $warnings "; "] : "check_setup finds no unconstrained endpoint, unclocked register or loop"}]
}

# Macro placement
check "macros" {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name off the manufacturing grid"
    }
    set under 0
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if {[[$cell getMaster] getType] ne "BLOCK"
          && [$cell_box xMin] < [$box xMax] && [$box xMin] < [$cell_box xMax]
          && [$cell_box yMin] < [$box yMax] && [$box yMin] < [$cell_box yMax]} {
        incr under
      }
    }
    if {$under} {
      lappend faults "$name over $under cells"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  item "macros" [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros inside the core, on grid, over no cell or other macro"}]
}

check "cell placement" {
  if {[catch {check_placement -verbose} message]} {
    item "cell placement" 0 "check_placement stopped with $message, its report above names the cells"
  } else {
    item "cell placement" 1 "check_placement finds no violation"
  }
}

# Supply pins
check "supply pins" {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  item "supply pins" [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] supply pins on no supply net: [lrange $open 0 4]" : "every supply pin on VDD or VSS"}]
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    item "grid $net" 0 "check_power_grid stopped with $message, its warnings above name the shapes"
  } else {
    item "grid $net" 1 "all shapes on $net are connected"
  }
}

puts "check_placed: $misses misses"
exit [expr {$misses > 0}]
