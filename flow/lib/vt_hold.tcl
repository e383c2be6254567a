# Hold and setup mended by threshold-voltage swaps on a routed database
#
# A cell swapped for its twin of another threshold voltage keeps its outline
# and pins, so the routed wires stand as they are. On each endpoint whose
# hold slack is under vt_margin (ps), on its worst path from the endpoint
# back to the launching register and that register itself, a cell goes one
# step slower (SLVT to LVT to RVT) where the worst setup slack through it
# leaves at least 40 ps. A swap that leaves less than 10 ps of setup through
# the cell, or no better hold at the endpoint, is undone. Where a level
# defines vt_launch_clock_swaps, an endpoint still short after its data path
# goes to it with its launching register. Sourced by the top's ECO
# (flow/vue/eco.tcl) and the bank's final step (flow/vue_bank/final.tcl).

# A pin, or a port of the level
proc vt_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc vt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# Registers, clock gates, latches and the banks end the walk back. A swap
# retimes the design and ends every path object, so each endpoint's worst
# path is found again and read into names before any swap on it.
proc vt_path_pins {endpoint {delay min}} {
  set ends [find_timing_paths -to [vt_pin $endpoint] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  return [lmap pin [[[lindex $ends 0] path] pins] {get_full_name $pin}]
}

proc vt_hold_swaps {} {
  set swaps {}
  for {set round 1} {$round <= 8} {incr round} {
    set endpoints [lmap end [find_timing_paths -path_delay min -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $::vt_margin] {get_full_name [[$end path] pin]}]
    if {![llength $endpoints]} break
    set before [llength $swaps]
    foreach endpoint $endpoints {
      set tried {}
      set launcher ""
      foreach name [vt_path_pins $endpoint] {
        if {[get_property [vt_pin $endpoint] slack_min] >= $::vt_margin} break
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          # A port: the output port that ends the path, or the input that starts it
          if {$name eq $endpoint} continue
          break
        }
        set inst [$pin instance]
        if {$inst eq "NULL"} break
        set cell [get_property $inst ref_name]
        set launch 0
        if {![string match *_ASAP7_75t_* $cell] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $cell]} {
          if {$name eq $endpoint} continue
          # The launching flop itself may go slower; the walk ends with it.
          if {![regexp {^(DFF|SDF)} $cell] || [get_property $pin direction] ne "output"} break
          set launch 1
        }
        if {[get_property $pin direction] ne "output"} continue
        set inst_name [get_full_name $inst]
        if {[dict exists $tried $inst_name]} continue
        dict set tried $inst_name 1
        if {$launch} {
          set launcher $inst_name
        }
        set twin [vt_twin $cell]
        if {$twin eq "" || [get_property $pin slack_max] < 40} continue
        set hold [get_property [vt_pin $endpoint] slack_min]
        replace_cell $inst_name $twin
        if {[get_property [get_pins $name] slack_max] < 10 || [get_property [vt_pin $endpoint] slack_min] <= $hold} {
          replace_cell $inst_name $cell
        } else {
          lappend swaps [list $inst_name $cell $twin]
        }
        if {$launch} break
      }
      if {$launcher ne "" && [get_property [vt_pin $endpoint] slack_min] < $::vt_margin
          && [info commands vt_launch_clock_swaps] ne ""} {
        lappend swaps {*}[vt_launch_clock_swaps $endpoint $launcher]
      }
    }
    if {[llength $swaps] == $before} break
  }
  return $swaps
}


# Setup by threshold-voltage swaps
# The same walk on each missing endpoint's worst path at SS, a step faster
# (RVT to LVT to SLVT) where the hold slack through the cell stays at 10 ps
# or more. A swap that leaves the endpoint no better is undone.
proc vt_faster_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

proc vt_setup_swaps {} {
  set swaps {}
  for {set round 1} {$round <= 8} {incr round} {
    set endpoints [lmap end [find_timing_paths -path_delay max -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $::vt_margin] {get_full_name [[$end path] pin]}]
    if {![llength $endpoints]} break
    set before [llength $swaps]
    foreach endpoint $endpoints {
      set tried {}
      foreach name [vt_path_pins $endpoint max] {
        if {[get_property [vt_pin $endpoint] slack_max] >= $::vt_margin} break
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          if {$name eq $endpoint} continue
          break
        }
        set inst [$pin instance]
        if {$inst eq "NULL"} break
        set cell [get_property $inst ref_name]
        set launch 0
        if {![string match *_ASAP7_75t_* $cell] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $cell]} {
          if {$name eq $endpoint} continue
          if {![regexp {^(DFF|SDF)} $cell] || [get_property $pin direction] ne "output"} break
          set launch 1
        }
        if {[get_property $pin direction] ne "output"} continue
        set inst_name [get_full_name $inst]
        if {[dict exists $tried $inst_name]} continue
        dict set tried $inst_name 1
        set twin [vt_faster_twin $cell]
        if {$twin eq ""} continue
        set setup [get_property [vt_pin $endpoint] slack_max]
        replace_cell $inst_name $twin
        if {[get_property [get_pins $name] slack_min] < 10 || [get_property [vt_pin $endpoint] slack_max] <= $setup} {
          replace_cell $inst_name $cell
        } else {
          lappend swaps [list $inst_name $cell $twin]
        }
        if {$launch} break
      }
    }
    if {[llength $swaps] == $before} break
  }
  return $swaps
}

