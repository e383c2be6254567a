# Clock arrival at the update and drain ports' capture registers
#
# Run by ORFS 'make run RUN_SCRIPT=...' with one corner in CORNERS.
#   BRANCH_DB    database to read
#   BRANCH_SPEF  extraction of that database; without it the placement's
#                estimate with the flow's wire model
#   BRANCH_SDC   the top's functional SDC
#   BRANCH_OUT   tab-separated result, one line a capture register or gate

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BRANCH_DB)
set block [ord::get_db_block]
set ::corner [lindex $::env(CORNERS) 0]

if {[info exists ::env(BRANCH_SPEF)] && $::env(BRANCH_SPEF) ne ""} {
  read_spef $::env(BRANCH_SPEF)
  set source extracted
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set source estimate
}
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]

lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means $::corner]
set reference ""
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference [lindex [split $key ,] 1]
}

proc arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times clk $::corner]
}

# Routed length of a net on each layer, in um
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    switch $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {[llength $previous]} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
          if {[dict exists $lengths $layer]} {
            set length [expr {$length + [dict get $lengths $layer]}]
          }
          dict set lengths $layer $length
        }
        set previous [lrange $point 0 1]
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $lengths
}

# First cell above a clock net that is not a buffer
proc branch_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
  }
}

# Capture registers and gates
# Walked through the combinational cells from each port, so that enables and
# data selects count as well as straight data pins.
set captures {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(upd[0-9]+_valid|upd[0-9]+_data\[[0-9]+\]|drn_ready)$} [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      if {[[$pin getMTerm] getName] in {CLK SE}} continue
      set name [string map {\\ {}} [$inst getName]]/CLK
      dict set captures $name [list [$master getName] [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Database pins by timing name
set ::db_pins {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]/CLK
  if {[dict exists $captures $name]} {
    dict set ::db_pins $name [$inst findITerm CLK]
  }
}

# Clock path of a pin: each stage's cell, its output arrival, and its net
proc clock_path {pin_name} {
  set stages {}
  set term [dict get $::db_pins $pin_name]
  while {$term ne "NULL" && $term ne ""} {
    set net [$term getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend stages [list port [$net getName] {} 0 [layer_lengths $net] [llength [$net getITerms]]]
      break
    }
    set inst [$driver getInst]
    set output [$inst getName]/[[$driver getMTerm] getName]
    lassign [$inst getLocation] x y
    set location [format "%.1f %.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    lappend stages [list [$inst getName] [$net getName] [[$inst getMaster] getName] \
      [arrival [string map {\\ {}} $output]] [layer_lengths $net] [llength [$net getITerms]] $location]
    set term ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set term $pin
      }
    }
  }
  return $stages
}

proc register_class {pin_name} {
  regsub -all {\[[0-9]+\]} $pin_name {[*]} class
  regsub {\$_[A-Z_0-9]+_/CLK$} $class {} class
  regsub {/CLK$} $class {} class
  return $class
}
dict for {pin_name entry} $captures {
  dict set captures $pin_name [list {*}$entry [register_class $pin_name]]
}

set out [open $::env(BRANCH_OUT) w]
puts $out "# $source $::corner mean [format %.2f [expr {$mean * 1e12}]] reference $reference"
puts $out "pin\tcell\tendpoint\tarrival_ps\tafter_mean_ps\tdriver\tgate"
set classes {}
dict for {pin_name entry} $captures {
  lassign $entry cell endpoint class
  set time [arrival $pin_name]
  set term [dict get $::db_pins $pin_name]
  set driver [[[$term getNet] getFirstOutput] getInst]
  set gate [branch_gate [$term getNet]]
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $pin_name $cell $endpoint [expr {$time * 1e12}] \
    [expr {($time - $mean) * 1e12}] [$driver getName] $gate]
  set class [register_class $pin_name]
  dict lappend classes $class [expr {($time - $mean) * 1e12}]
}
close $out

utl::info FLW 990 [format "%s at %s: mean clock arrival %.2f ps, reference %s" $source $::corner [expr {$mean * 1e12}] $reference]
dict for {class values} $classes {
  set values [lsort -real $values]
  puts [format "class %-48s %3d after mean %7.2f to %7.2f ps" $class [llength $values] [lindex $values 0] [lindex $values end]]
}

# Clock path of the latest register of each class
set latest {}
dict for {pin_name entry} $captures {
  set class [lindex $entry 2]
  set time [arrival $pin_name]
  if {![dict exists $latest $class] || $time > [lindex [dict get $latest $class] 1]} {
    dict set latest $class [list $pin_name $time]
  }
}
dict for {class entry} $latest {
  lassign $entry pin_name time
  puts "clock path of $pin_name"
  foreach stage [clock_path $pin_name] {
    lassign $stage inst net master time lengths fanout location
    set wire [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
    puts [format "  %-28s %-22s %-14s out %7.2f ps  net %-28s fanout %3s  wire %s" $inst $master $location [expr {$time * 1e12}] $net $fanout $wire]
  }
}

# Worst hold of each input group at this corner
foreach group {upd*_data* upd*_valid drn_ready apb_*} {
  foreach path [find_timing_paths -from [get_ports $group] -path_delay min -group_path_count 1] {
    puts [format "input hold %-12s %7.2f ps at %s" $group [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
