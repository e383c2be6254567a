# Scan chains stitched by location after the first global placement
#
# Every SDFH flop joins a chain of its own clock domain. The chains of a
# domain share out its flops in bands that run away from the edge with the
# scan ports: each chain runs out along one half of its band and back along
# the other, so that both ends lie near the ports. SDFH has only QN, so each
# flop inverts the pattern. A synchronizer's first stage never ends a chain,
# since it must drive nothing but its second stage in functional mode.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set port_edge $::env(SCAN_PORT_EDGE)

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 930 "No scan port $name."
  }
  return $port
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 931 "Clock of [$flop getName] comes from $master [$driver getName]."
    }
  }
  utl::error FLW 932 "Clock of [$flop getName] is deeper than 32 cells."
}

proc flop_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
array set domain_flops {}
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set root [clock_root $flop]
  if {$root eq ""} {
    utl::error FLW 933 "Scan flop [$flop getName] has no clock port."
  }
  lappend domain_flops($root) $flop
}
set domains [lsort [array names domain_flops]]
if {[llength $domains] > $chain_count} {
  utl::error FLW 934 "[llength $domains] clock domains for $chain_count chains."
}

# Chains per domain
# Each domain gets one, and every further chain goes to the domain whose
# chains are longest.
array set domain_chains {}
foreach domain $domains {
  set domain_chains($domain) 1
}
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength $domain_flops($domain)]) / $domain_chains($domain)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr domain_chains($longest)
}

# Order along the bands
# Along the port edge (a) the bands divide the flops; across it (b) each
# chain runs out in the band's first half and back in its second.
proc along_edge {flop edge} {
  lassign [flop_center $flop] x y
  if {$edge eq "east" || $edge eq "west"} {
    return $y
  }
  return $x
}

proc away_from_edge {flop edge block} {
  lassign [flop_center $flop] x y
  set die [$block getDieArea]
  switch $edge {
    east { return [expr {[$die xMax] - $x}] }
    west { return [expr {$x - [$die xMin]}] }
    north { return [expr {[$die yMax] - $y}] }
    south { return [expr {$y - [$die yMin]}] }
  }
  utl::error FLW 935 "Scan port edge $edge is not east, west, north or south."
}

proc by_key {key_list first second} {
  return [expr {[dict get $key_list $first] < [dict get $key_list $second] ? -1 : 1}]
}

set chain 0
set chains {}
foreach domain $domains {
  set keys {}
  foreach flop $domain_flops($domain) {
    dict set keys $flop [along_edge $flop $port_edge]
  }
  set ordered [lsort -command [list by_key $keys] $domain_flops($domain)]
  set count [llength $ordered]
  set per_chain $domain_chains($domain)
  for {set band 0} {$band < $per_chain} {incr band} {
    set first [expr {$band * $count / $per_chain}]
    set last [expr {($band + 1) * $count / $per_chain - 1}]
    set members [lrange $ordered $first $last]
    set half [expr {[llength $members] / 2}]
    set distance {}
    foreach flop $members {
      dict set distance $flop [away_from_edge $flop $port_edge $block]
    }
    set outward [lsort -command [list by_key $distance] [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -decreasing -command [list by_key $distance] [lrange $members $half end]]
    set order [concat $outward $inward]

    # Keep a synchronizer's first stage off the end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp {_sync\.stage1} [[lindex $order $end] getName]]} {
      set order [linsert [lreplace $order $end $end] 0 [lindex $order $end]]
    }
    lappend chains [list $chain $domain $order]
    incr chain
  }
}

# Stitch
# The first flop reads scan_in, each next one the QN of the one before, and
# scan_out reads the last QN. The scan_out port leaves the constant that the
# RTL tied it to.
foreach entry $chains {
  lassign $entry index domain order
  set input_port [scan_port_net $block "scan_in\[$index\]"]
  set output_port [scan_port_net $block "scan_out\[$index\]"]

  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $input_net
  }
  set previous $input_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set old_net [$output_port getNet]
  $output_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set sinks 0
    foreach pin [$old_net getITerms] {
      if {![$pin isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach pin [$old_net getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $output_port connect $previous
  utl::info FLW 936 [format "Scan chain %d on %s: %d flops, %s to %s." $index $domain \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Unused chain ports
# Remaining scan_out ports of this level keep their constant.
if {$chain < $chain_count} {
  utl::error FLW 937 "Only $chain of $chain_count chains were filled."
}
