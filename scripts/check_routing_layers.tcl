# Layers of a routed level, and the bank's reserved M6 bands
#
# ROUTED_DB names the database of vue_bank or of vue.

set bank_layer M6
set top_signal_layer M7
set reserved_share [expr {1.0 / 3}]
set failed 0
set level ""

proc verdict {key passed figure} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $key: $figure"
  if {!$passed} {
    set failed 1
  }
}

proc sample {names} {
  set names [lsort -unique $names]
  return [expr {[llength $names] > 3 ? "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more" : [join $names {, }]}]
}

# Every shape of a net as {layer xMin yMin xMax yMax special}
proc via_shapes {via x y special} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $special]
    }
  }
  return $shapes
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc net_shapes {net} {
  global paths path path_shape decoder
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set origin [$via getBBox]
          lappend shapes {*}[via_shapes $via [expr {[$shape xMin] - [$origin xMin]}] \
            [expr {[$shape yMin] - [$origin yMin]}] 0]
        } else {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        }
      }
    }

    # Patches
    # The path iterator skips the router's patches, and the decoder does not
    # give their offsets in Tcl. We take each patch as a square of the wire's
    # width at its point, which is the patch's extent across the track.
    $decoder begin $wire
    set point {0 0}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        lassign $point x y
        lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] 0]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_shapes $via $x $y 1]
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
      }
    }
  }
  return $shapes
}

if {[catch {
  if {![info exists ::env(ROUTED_DB)] || ![file readable $::env(ROUTED_DB)]} {
    error "no readable ROUTED_DB [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : {}}]"
  }
  read_db $::env(ROUTED_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set level [$block getName]
  if {$level ni {vue_bank vue}} {
    error "block $level is neither vue_bank nor vue"
  }
  set limit [[$tech findLayer [expr {$level eq "vue_bank" ? $bank_layer : $top_signal_layer}]] getRoutingLevel]
  set m6 [$tech findLayer M6]

  # Wiring by net
  set above {}
  set misplaced_supply {}
  set m6_shapes {}
  set routed 0
  set mesh {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    foreach shape [net_shapes $net] {
      lassign $shape layer x1 y1 x2 y2 special
      set height [$layer getRoutingLevel]
      if {$layer eq $m6} {
        lappend m6_shapes [list $y1 $y2 [expr {min($x2 - $x1, $y2 - $y1)}] [$net getName]]
      }
      if {$height <= $limit} {
        continue
      }
      if {$level eq "vue_bank" || !$supply} {
        dict lappend above [$layer getName] [$net getName]
      } elseif {!$special} {
        lappend misplaced_supply [$net getName]
      } else {
        dict incr mesh [$layer getName]
      }
    }
  }

  # Bank cells and macros with geometry of their own on M6 or above
  set tall_masters {}
  foreach inst [expr {$level eq "vue_bank" ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    if {![dict exists $tall_masters $master]} {
      set layers {}
      foreach box [$master getObstructions] {
        lappend layers [$box getTechLayer]
      }
      foreach terminal [$master getMTerms] {
        foreach pin [$terminal getMPins] {
          foreach box [$pin getGeometry] {
            lappend layers [$box getTechLayer]
          }
        }
      }
      dict set tall_masters $master [lsort -unique [lmap layer $layers {
        expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$m6 getRoutingLevel] ? $layer : [continue]}}]]
    }
    foreach layer [dict get $tall_masters $master] {
      set box [$inst getBBox]
      if {$layer eq $m6} {
        lappend m6_shapes [list [$box yMin] [$box yMax] [$box getDY] [$inst getName]]
      } else {
        dict lappend above [$layer getName] [$inst getName]
      }
    }
  }

  # Routing layers
  set limit_name [[$tech findRoutingLayer $limit] getName]
  set problems {}
  dict for {layer names} $above {
    lappend problems "[llength [lsort -unique $names]] nets or cells on $layer ([sample $names])"
  }
  if {[llength $misplaced_supply]} {
    lappend problems "supply nets routed as signal wires above $limit_name ([sample $misplaced_supply])"
  }
  if {$level eq "vue_bank"} {
    set figure "$routed routed nets, nothing above $limit_name"
  } else {
    set figure "$routed routed nets, signals up to $limit_name, special supply shapes above it: [join [lmap {layer count} $mesh {string cat "$count on $layer"}] {, }]"
  }
  if {$routed == 0} {
    lappend problems "no routed net"
  }
  verdict routing_layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[join $problems {; }]" : $figure}]
  if {$level ne "vue_bank"} {
    exit $failed
  }

  # Reserved M6 bands
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set intruders {}
  foreach shape $m6_shapes {
    lassign $shape low high - name
    foreach band $bands {
      if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
        lappend intruders $name
      }
    }
  }

  # A track is taken where a wire on it would come closer to a bank shape
  # than the spacing that the shape's width asks for.
  set tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
  set half_wire [expr {[$m6 getWidth] / 2}]
  set taken {}
  foreach shape $m6_shapes {
    lassign $shape low high width
    set keep [expr {[$m6 getSpacing $width] + $half_wire}]
    set first [expr {[lsearch -integer -sorted -bisect $tracks [expr {$low - $keep}]] + 1}]
    for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] < $high + $keep} {incr index} {
      dict set taken $index 1
    }
  }
  set free [expr {[llength $tracks] - [dict size $taken]}]
  set share [expr {double($free) / [llength $tracks]}]
  set problems {}
  if {[llength $bands] != 3} {
    lappend problems "[llength $bands] full-width M6 obstructions, three bands expected"
  }
  if {[llength $intruders]} {
    lappend problems "[llength $intruders] bank shapes inside a band ([sample $intruders])"
  }
  if {$share < $reserved_share} {
    lappend problems "under a third of the tracks free"
  }
  verdict m6_reservation [expr {[llength $problems] == 0}] \
    [format "%d of %d M6 tracks free of bank shapes, %.1f%%, a third wanted%s" $free [llength $tracks] \
      [expr {100 * $share}] [expr {[llength $problems] ? "; [join $problems {; }]" : ", no bank shape in the [llength $bands] bands"}]]
} message]} {
  puts "FAIL routing_layers: could not be checked: $message"
  if {$level ne "vue"} {
    puts "FAIL m6_reservation: could not be checked: $message"
  }
  exit 1
}
exit $failed
