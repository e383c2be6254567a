# Scan chains of one level traced from scan_in to scan_out
#
# SCAN_DB names the database, SCAN_PACKAGE the package with the chain counts.

set chain_limit 500
set planned_length 450
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc pin_net {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return [$pin getNet]
}

# Inputs and output ports reached from a net through buffers and inverters
proc reached {net} {
  set pins {}
  set ports {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[repeater $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend pins $pin
      }
    }
  }
  return [list $pins $ports]
}

# Clock port behind a clock pin, through the tree and the clock gates
proc clock_root {net} {
  global roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  if {$net eq "NULL"} {
    error "open clock net"
  }
  set root ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set root [$port getName]
    }
  }
  if {$root eq ""} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [pin_net $driver CLK]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set root [clock_root [pin_net $driver A]]
    } else {
      error "net [$net getName] comes from $master [$driver getName]"
    }
  }
  dict set roots $net $root
  return $root
}

if {[catch {
  foreach name {SCAN_DB SCAN_PACKAGE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "no readable $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
    }
  }
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
  set level [$block getName]
  set package [read [open $::env(SCAN_PACKAGE)]]
  set parameters {vue_bank BANK_SCAN_CHAINS vue TOP_SCAN_CHAINS}
  if {![dict exists $parameters $level]} {
    error "block $level is neither vue_bank nor vue"
  }
  set parameter [dict get $parameters $level]
  if {![regexp "localparam\\s+int\\s+$parameter\\s*=\\s*(\\d+)\\s*;" $package -> chain_count]} {
    error "no $parameter in the package"
  }

  set scan_flops {}
  set clear_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set scan_flops $inst 1
    } elseif {[string match DFFASR* $master]} {
      lappend clear_flops $inst
    }
  }

  # Chains
  set roots {}
  set untraced {}
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$port getNet]
    set flops {}
    set domains {}
    set end ""
    while {$end eq ""} {
      lassign [reached $net] pins ports
      set scan_pins [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
      set scan_ports [lsearch -all -inline -glob $ports {scan_out*}]
      set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
      if {[llength $scan_pins] > 1 || ([llength $scan_pins] == 1 && [llength $scan_ports])} {
        set end "forks $where"
      } elseif {[llength $scan_pins] == 0 && $scan_ports eq [list "scan_out\[$chain\]"]} {
        set end "scan_out"
      } elseif {[llength $scan_pins] == 0} {
        set end [expr {[llength $scan_ports] ? "ends at [join $scan_ports { and }] $where" : "breaks $where"}]
      } else {
        set flop [[lindex $scan_pins 0] getInst]
        if {![dict exists $scan_flops $flop]} {
          set end "reaches [[$flop getMaster] getName] [$flop getName] $where"
        } elseif {[dict exists $on_chain $flop]} {
          set end "meets [$flop getName] of chain [dict get $on_chain $flop] again"
        } else {
          dict set on_chain $flop $chain
          lappend flops $flop
          if {[catch {clock_root [pin_net $flop CLK]} root]} {
            lappend untraced "[$flop getName] ($root)"
          } else {
            dict set domains $root 1
          }
          set net [pin_net $flop QN]
        }
      }
    }
    if {$end ne "scan_out"} {
      miss "chain $chain $end"
    }
    set length [llength $flops]
    lappend lengths $length
    if {$length == 0} {
      puts "INFO chain $chain: no flops"
      if {$end eq "scan_out"} {
        miss "chain $chain has no flops"
      }
      continue
    }
    puts [format "INFO chain %d: %d flops on %s, %s to %s" $chain $length \
      [join [dict keys $domains] " and "] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {[dict size $domains] > 1} {
      miss "chain $chain crosses clock domains [join [dict keys $domains] { and }]"
    }
    if {$length > $chain_limit} {
      miss "chain $chain is $length flops long"
    } elseif {$length > $planned_length} {
      puts "INFO chain $chain is longer than the planned $planned_length flops"
    }
    if {[regexp {_sync\.stage1} [[lindex $flops end] getName]]} {
      miss "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
  }

  if {[llength $untraced]} {
    miss "[llength $untraced] flops with an untraced clock: [join [lrange $untraced 0 2] {, }]"
  }

  # Flops off the chains
  set loose [lmap flop [dict keys $scan_flops] {expr {[dict exists $on_chain $flop] ? [continue] : [$flop getName]}}]
  if {[llength $loose]} {
    miss "[llength $loose] scan flops on no chain: [join [lrange $loose 0 2] {, }]"
  }
  foreach flop $clear_flops {
    lassign [reached [pin_net $flop QN]] pins
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        miss "[$flop getName] with an asynchronous clear drives the scan input of [[$pin getInst] getName]"
      }
    }
  }
  puts "INFO flops with an asynchronous clear, kept off the chains: [llength $clear_flops]"

  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set figure "$level, [dict size $on_chain] of [dict size $scan_flops] scan flops on $chain_count chains, longest $longest, $chain_limit allowed"
  if {[llength $misses]} {
    puts "FAIL scan_chains: $figure; [join $misses {; }]"
  } else {
    puts "PASS scan_chains: $figure"
  }
} message]} {
  puts "FAIL scan_chains: could not be checked: $message"
  exit 1
}
exit [expr {[llength $misses] > 0}]
