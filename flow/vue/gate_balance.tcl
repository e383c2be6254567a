# Clock gate taps
#
# The tree builder takes a clock gate's pin as a sink and balances it against
# the registers, so the registers behind a gate come one gate and one or two
# buffer levels late (about 130 ps on the drain buffer). Each gate's clock pin
# is moved up its own branch of the tree, to the buffer whose output is early
# by about that much, measured at the slow corner.

set block [ord::get_db_block]

proc clock_arrival_at {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times clk slow]
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![[$inst getMaster] isSequential] && [regexp {^(BUF|HB)} $master]}]
}

# Register clock pins behind a net, through buffers, by name
proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend found [string map {\\ {}} [$inst getName]]/CLK
      } elseif {[is_clock_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Input pin of a clock buffer
proc leaf_input {leaf} {
  foreach pin [[[ord::get_db_block] findInst $leaf] getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
}

# Clock gate of a branch: the first cell above the net that is not a buffer,
# or none when the branch reaches the port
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
    set net [[leaf_input [$inst getName]] getNet]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Gates and the registers behind them
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set latencies [sta::get_full_name $pin] [dict get $corners slow]
}
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set behind [lmap pin [registers_behind [[$inst findITerm GCLK] getNet]] {
    if {![dict exists $latencies $pin]} continue
    set pin
  }]
  if {![llength $behind]} continue
  dict set gates [$inst getName] $behind
  foreach pin $behind {
    dict set gated $pin 1
  }
}
set free {}
dict for {pin time} $latencies {
  if {![dict exists $gated $pin]} {
    lappend free $time
  }
}
set free_mean [mean $free]

proc gate_lateness {behind latencies free_mean} {
  return [expr {[mean [lmap pin $behind {dict get $latencies $pin}]] - $free_mean}]
}

set before [lmap {gate behind} $gates {gate_lateness $behind $latencies $free_mean}]

# Each gate moves to the ancestor net whose driver's output is earlier than
# the gate's present pin by the gate's lateness, or by less. Gates whose
# registers capture an input port aim TOP_PORT_CLOCK_EARLY ps before the
# others (skew_trim.tcl), since those registers' hold comes from the port.
source [file join [file dirname [info script]] port_registers.tcl]
set port_early [expr {[env_var_or_empty TOP_PORT_CLOCK_EARLY] eq "" ? 0 : $::env(TOP_PORT_CLOCK_EARLY) * 1e-12}]
set port_registers {}
foreach name [vue_port_captures] {
  dict set port_registers [string map {\\ {}} $name]/CLK 1
}
set moved 0
dict for {gate behind} $gates {
  set late [gate_lateness $behind $latencies $free_mean]
  foreach pin $behind {
    if {[dict exists $port_registers $pin]} {
      set late [expr {$late + $port_early}]
      break
    }
  }
  if {$late < 15e-12} continue
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set here [clock_arrival_at $gate/CLK]
  set start [$clock_pin getNet]
  set target $start
  set net $start
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set input {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set upper [$input getNet]
    set gain [expr {$here - [clock_arrival_at [$inst getName]/[[$input getMTerm] getName]]}]
    if {$gain > $late + 10e-12} break
    # A gate more than 40 um from its clock driver broke the clock slew
    # limit at TT (172 ps on u_link7's drain gate, 156 um away).
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL"} {
      lassign [[$upper_driver getInst] getLocation] ux uy
      lassign [[$block findInst $gate] getLocation] gx gy
      if {abs($ux - $gx) + abs($uy - $gy) > [ord::microns_to_dbu 40]} break
    }
    set target $upper
    set net $upper
  }
  if {$target ne $start} {
    $clock_pin disconnect
    $clock_pin connect $target
    incr moved
  }
}
estimate_parasitics -placement

set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set latencies [sta::get_full_name $pin] [dict get $corners slow]
}
set free {}
dict for {pin time} $latencies {
  if {![dict exists $gated $pin]} {
    lappend free $time
  }
}
set free_mean [mean $free]
set after [lmap {gate behind} $gates {gate_lateness $behind $latencies $free_mean}]
set all [dict values $latencies]
utl::info FLW 957 [format "Moved %d of %d clock gates up the tree. Gated registers late by %.0f ps on average, %.0f ps at most (before: %.0f, %.0f)." \
  $moved [dict size $gates] [expr {[mean $after] * 1e12}] [expr {[tcl::mathfunc::max {*}$after] * 1e12}] \
  [expr {[mean $before] * 1e12}] [expr {[tcl::mathfunc::max {*}$before] * 1e12}]]
utl::info FLW 958 [format "Register clock arrivals at SS: %.0f to %.0f ps, mean %.0f ps." \
  [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}] [expr {[mean $all] * 1e12}]]
