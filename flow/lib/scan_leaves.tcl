# Scan chains regrouped by clock leaf once the clock tree is built
#
# scan_chains.tcl stitches each chain before the tree exists, along one
# coordinate of its band, so that the next flop is the next one away from the
# edge and often sits in another leaf's cluster. Every scan hop that took a
# hold cell in release 1.0 joined two leaves (runs/hold-census.rst): on one
# leaf the clock to QN alone covers the SI hold time and the uncertainty,
# while across two leaves their skew and the derates on the clock paths they
# do not share take it away.
#
# vue_scan_leaf_order keeps each chain's flops and ports and walks the chain
# again from its first flop: the next flop is the nearest one left on the
# same leaf, and only when the leaf has none left the next one left in the
# stitched order. A hop then joins two leaves only where the walk leaves a
# leaf for good, and the chain keeps its course along the band. (Grouping
# whole leaves in the order of their flops' mean place, tried first, gave as
# few leaf changes but 19.9 mm of scan hops in the bank against 12.2 mm, and
# 194 mm at the top against 56 mm, since a leaf's flops can lie far apart.)
# Buffers that served only a hop are removed. As in scan_chains.tcl, a
# synchronizer's first stage never ends a chain.

proc vue_scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB)} $master]
}

proc vue_scan_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# The SI pin that net drives, directly or through buffers, and the buffers
# passed on the way; "" when it drives none.
proc vue_scan_next {net} {
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current buffers
    set pending [lrange $pending 1 end]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
        return [list $term $buffers]
      }
      if {[vue_scan_is_buffer $inst]} {
        set out [vue_scan_output $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [concat $buffers [list $inst]]]
        }
      }
    }
  }
  return ""
}

# The loads that lead from net to the port, directly or through buffers: the
# first is a load on net, the last the port.
proc vue_scan_tail {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return [list $bterm]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![vue_scan_is_buffer $inst]} continue
    set out [vue_scan_output $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    set found [vue_scan_tail [$out getNet] $port]
    if {$found ne ""} {
      return [concat [list $term] $found]
    }
  }
  return ""
}

# The first load on the way to the port from which every buffer drives the
# next load alone. The chain's new last flop takes that load: a buffer that
# also drives logic stays on the old flop (on the top, the last flop of a
# chain was often a link register whose buffer feeds a bank pin as well).
proc vue_scan_tail_load {loads} {
  set chosen [expr {[llength $loads] - 1}]
  for {set i [expr {[llength $loads] - 2}]} {$i >= 0} {incr i -1} {
    set inst [[lindex $loads $i] getInst]
    set out [[vue_scan_output $inst] getNet]
    set count [llength [$out getBTerms]]
    foreach term [$out getITerms] {
      if {[$term isInputSignal]} {
        incr count
      }
    }
    if {$count != 1} break
    set chosen $i
  }
  return [lindex $loads $chosen]
}

# Every load other than a scan input, on the nets that a flop's QN drives
# directly or through buffers, with that flop as the load's source.
proc vue_scan_load_drivers {flops} {
  set drivers {}
  foreach flop $flops {
    set source [$flop getName]
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} continue
        dict set drivers "[$inst getName]/[[$term getMTerm] getName]" $source
        if {[vue_scan_is_buffer $inst]} {
          lappend pending [[vue_scan_output $inst] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
          dict set drivers [$bterm getName] $source
        }
      }
    }
  }
  return $drivers
}

proc vue_scan_term_key {term} {
  if {[catch {$term getInst} inst]} {
    return [$term getName]
  }
  return "[$inst getName]/[[$term getMTerm] getName]"
}

# The instance behind the load's buffers that drives it: a buffer that the
# walk moved from one flop to another keeps its own name, so the check
# compares sources, not drivers.
proc vue_scan_driver_of {key} {
  set block [ord::get_db_block]
  if {[string first / $key] < 0} {
    set net [[$block findBTerm $key] getNet]
  } else {
    set slash [string last / $key]
    set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      # A hop buffer, removed once it drove nothing
      return removed
    }
    set net [[$inst findITerm [string range $key [expr {$slash + 1}] end]] getNet]
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    if {![vue_scan_is_buffer $driver]} {
      return [$driver getName]
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return "-"
}

proc vue_scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc vue_scan_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc vue_scan_hop_length {flops} {
  set total 0
  set previous ""
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$previous ne ""} {
      lassign $previous px py
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [ord::dbu_to_microns $total]
}

proc vue_scan_cross_hops {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[vue_scan_leaf [lindex $flops $i]] ne [vue_scan_leaf [lindex $flops [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

# The next flop is the nearest one left of the same leaf, or, when none is
# left on the leaf, the next one left in the stitched order.
proc vue_scan_next_order {flops} {
  set order [list [lindex $flops 0]]
  set left [lrange $flops 1 end]
  while {[llength $left]} {
    set current [lindex $order end]
    set leaf [vue_scan_leaf $current]
    lassign [vue_scan_center $current] cx cy
    set best 0
    set best_distance inf
    set i 0
    foreach flop $left {
      if {[vue_scan_leaf $flop] eq $leaf} {
        lassign [vue_scan_center $flop] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      incr i
    }
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc vue_scan_leaf_order {} {
  set block [ord::get_db_block]
  set totals {0 0 0 0 0}
  set removed 0
  set index 0
  while {1} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} break
    incr index
    set net [$in_port getNet]
    if {$net eq "NULL"} continue

    # The chain as stitched
    set flops {}
    set hop_buffers {}
    set head ""
    while {1} {
      set next [vue_scan_next $net]
      if {$next eq ""} break
      lassign $next si buffers
      if {$head eq ""} {
        set head [$si getNet]
      } else {
        lappend hop_buffers {*}$buffers
      }
      lappend flops [$si getInst]
      set net [[[lindex $flops end] findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 940 "Scan flop [[lindex $flops end] getName] has no QN net."
      }
    }
    if {[llength $flops] < 2} continue
    set tail [vue_scan_tail $net $out_port]
    if {$tail eq ""} {
      utl::error FLW 941 "Scan chain $index: the last flop [[lindex $flops end] getName] does not reach [$out_port getName]."
    }
    set tail_term [vue_scan_tail_load $tail]
    set drivers_before [vue_scan_load_drivers $flops]

    set leaves {}
    foreach flop $flops {
      dict set leaves [vue_scan_leaf $flop] 1
    }
    set order [vue_scan_next_order $flops]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp {_sync\.stage1} [[lindex $order $end] getName]]} {
      set order [linsert [lreplace $order $end $end] 0 [lindex $order $end]]
    }

    set before_cross [vue_scan_cross_hops $flops]
    set before_length [vue_scan_hop_length $flops]

    # Stitch again
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {[$tail_term getNet] ne $previous} {
      $tail_term disconnect
      $tail_term connect $previous
    }

    # Buffers left driving nothing
    # They are taken in chain order, each once. A sort of their handles
    # followed the cells' memory addresses, and the order in which they are
    # destroyed decides which ids the cells made after them reuse.
    set unique {}
    foreach inst $hop_buffers {
      dict set unique [$inst getName] $inst
    }
    set hop_buffers [dict values $unique]
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $hop_buffers {
        set out [vue_scan_output $inst]
        set out_net [$out getNet]
        set loads 0
        if {$out_net ne "NULL"} {
          foreach term [$out_net getITerms] {
            if {$term ne $out} {
              incr loads
            }
          }
          incr loads [llength [$out_net getBTerms]]
        }
        if {$loads == 0} {
          set hop_buffers [lsearch -all -inline -not -exact $hop_buffers $inst]
          foreach term [$inst getITerms] {
            $term disconnect
          }
          odb::dbInst_destroy $inst
          if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
          }
          incr removed
          set changed 1
          break
        }
      }
    }

    # No load but the scan inputs and those on the way to scan_out from the
    # one that the new last flop took may have changed its source.
    foreach term [lrange $tail [lsearch -exact $tail $tail_term] end] {
      dict unset drivers_before [vue_scan_term_key $term]
    }
    dict for {key driver} $drivers_before {
      set now [vue_scan_driver_of $key]
      if {$now ne $driver && $now ne "removed"} {
        utl::error FLW 946 "Scan chain [expr {$index - 1}]: $key was driven from $driver and is now driven from $now."
      }
    }

    set after_cross [vue_scan_cross_hops $order]
    set after_length [vue_scan_hop_length $order]
    utl::info FLW 942 [format "Scan chain %d: %d flops on %d leaves, hops across leaves %d -> %d, hop length %.0f -> %.0f um." \
      [expr {$index - 1}] [llength $order] [dict size $leaves] $before_cross $after_cross $before_length $after_length]
    lassign $totals flops_total leaves_total cross_before cross_after length_before
    set totals [list [expr {$flops_total + [llength $order]}] [expr {$leaves_total + [dict size $leaves]}] \
      [expr {$cross_before + $before_cross}] [expr {$cross_after + $after_cross}] [expr {$length_before + $before_length}]]
    lappend ::vue_scan_length_after $after_length
  }
  lassign $totals flops_total leaves_total cross_before cross_after length_before
  set length_after 0
  foreach length $::vue_scan_length_after {
    set length_after [expr {$length_after + $length}]
  }
  utl::info FLW 943 [format "Scan chains regrouped by clock leaf: %d flops, hops across leaves %d -> %d, hop length %.0f -> %.0f um, %d hop buffers removed." \
    $flops_total $cross_before $cross_after $length_before $length_after $removed]
}
set ::vue_scan_length_after {}
