# Placed top against its floorplan targets: one line per item, exit 1 on a miss
#
# openroad -no_init -exit scripts/check_top_floorplan.tcl, with TOP_ODB naming
# the placed or final database and TOP_MAX_ROUTING_LAYER the flow's top signal layer.

set misses 0
proc report_item {passed item detail} {
  global misses
  if {!$passed} {
    incr misses
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

if {[catch {
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # Banks
  # Row r holds u_bank{2r} on the west edge in R0 and u_bank{2r+1} on the
  # east edge in MY, so that both port edges face the spine.
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vue_bank"} {
      dict set banks [$inst getName] $inst
    }
  }
  report_item [expr {[dict size $banks] == 8}] "banks" "[dict size $banks] of 8 placed"
  set spine_west [$die xMin]
  set spine_east [$die xMax]
  for {set row 0} {$row < 4} {incr row} {
    foreach {index side orient} [list [expr {2 * $row}] west R0 [expr {2 * $row + 1}] east MY] {
      set name u_bank$index
      set inst [dict get $banks $name]
      set box [$inst getBBox]
      if {$side eq "west"} {
        set at_side [expr {[$box xMin] == [$die xMin]}]
        set spine_west [expr {max($spine_west, [$box xMax])}]
      } else {
        set at_side [expr {[$box xMax] <= [$die xMax] && [$box xMin] > ([$die xMin] + [$die xMax]) / 2}]
        set spine_east [expr {min($spine_east, [$box xMin])}]
      }
      report_item [expr {[$inst getOrient] eq $orient && $at_side}] "orientation $name" \
        "[$inst getOrient] on the $side side, row $row at y [microns [$box yMin]] um"
    }
  }

  # Channels between rows
  set channels {}
  set channel_misses {}
  foreach column {{0 2 4 6} {1 3 5 7}} {
    for {set row 0} {$row < 3} {incr row} {
      set lower [[dict get $banks u_bank[lindex $column $row]] getBBox]
      set upper [[dict get $banks u_bank[lindex $column [expr {$row + 1}]]] getBBox]
      set channel [ord::dbu_to_microns [expr {[$upper yMin] - [$lower yMax]}]]
      lappend channels $channel
      if {$channel <= 0 || $channel > 12.0} {
        lappend channel_misses [format "%.3f um above u_bank%d" $channel [lindex $column $row]]
      }
    }
  }
  report_item [expr {[llength $channel_misses] == 0}] channel_width \
    [format "%.3f to %.3f um between rows, at most 12%s" [tcl::mathfunc::min {*}$channels] \
      [tcl::mathfunc::max {*}$channels] [expr {[llength $channel_misses] ? ", [join $channel_misses {, }]" : ""}]]
  report_item [expr {$spine_east > $spine_west}] "spine" \
    "[microns [expr {$spine_east - $spine_west}]] um between the bank columns"

  # Port sides
  # Each group names its edge and the stretch of that edge where its pins must
  # lie: update and drain ports within 45 um of the spine's middle, reset
  # within the spine, APB within 45 um of the south-west corner, and the clock
  # on the west edge in the channel between rows 1 and 2.
  set spine_middle [expr {($spine_west + $spine_east) / 2}]
  set reach [ord::microns_to_dbu 45]
  set channel_low [[[$block findInst u_bank2] getBBox] yMax]
  set channel_high [[[$block findInst u_bank4] getBBox] yMin]
  foreach {group patterns edge from to} [list \
    update {upd*} south [expr {$spine_middle - $reach}] [expr {$spine_middle + $reach}] \
    reset {rst_n} south $spine_west $spine_east \
    clock {clk} west $channel_low $channel_high \
    drain {drn_*} north [expr {$spine_middle - $reach}] [expr {$spine_middle + $reach}] \
    apb {pclk presetn apb_*} south-west [$die xMin] [expr {[$die xMin] + $reach}] \
    scan {scan_*} south [$die xMin] [$die xMax]] {
    set count 0
    set wrong {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      incr count
      set box [[lindex [$term getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        south {
          set ok [expr {[$box yMin] == [$die yMin] && $x >= $from && $x <= $to}]
        }
        north {
          set ok [expr {[$box yMax] == [$die yMax] && $x >= $from && $x <= $to}]
        }
        west {
          set ok [expr {[$box xMin] == [$die xMin] && $y >= $from && $y <= $to}]
        }
        south-west {
          set ok [expr {([$box yMin] == [$die yMin] && $x <= $to) || \
            ([$box xMin] == [$die xMin] && $y <= [$die yMin] + $reach)}]
        }
      }
      if {!$ok} {
        lappend wrong $name
      }
    }
    report_item [expr {$count > 0 && [llength $wrong] == 0}] "pins $group" \
      "$count on the $edge edge from [microns $from] to [microns $to] um; elsewhere: [lrange $wrong 0 4]"
  }

  # Routing layers
  # Signals route up to the flow's top layer, M7. M8 and M9 hold the supply
  # mesh and nothing else.
  set top_layer $::env(TOP_MAX_ROUTING_LAYER)
  report_item [expr {$top_layer eq "M7"}] "flow top signal layer" "$top_layer (M7 planned)"
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$term getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
          }
        }
      }
    }
  }
  report_item [expr {[llength $high] == 0}] "signal layers" "pins or signal shapes above $top_layer: [lrange $high 0 4]"
  foreach layer {M8 M9} {
    set nets {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            dict set nets $name 1
          }
        }
      }
    }
    report_item [expr {[dict size $nets] == 2}] "mesh $layer" "supply nets on it: [dict keys $nets]"
  }

  # M7 strap share
  # Along a line across the die's middle, a strap takes every M7 track whose
  # wire would come nearer to it than the layer's spacing for the strap's
  # width. Those tracks, against all M7 tracks of the die, may be a third.
  set m7 [$tech findLayer M7]
  set half_wire [expr {[$m7 getWidth] / 2}]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set line [expr {([$die yMin] + [$die yMax]) / 2}]
  set taken 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box yMin] > $line || [$box yMax] < $line} {
          continue
        }
        set keep [expr {[$m7 getSpacing [$box getDX]] + $half_wire}]
        foreach track $tracks {
          if {$track > [$box xMin] - $keep && $track < [$box xMax] + $keep} {
            incr taken
          }
        }
      }
    }
  }
  set share [expr {double($taken) / [llength $tracks]}]
  report_item [expr {$taken > 0 && $share <= 1.0 / 3}] "M7 strap share" \
    [format "%d of %d tracks, %.1f%% (at most 33.3%%)" $taken [llength $tracks] [expr {100 * $share}]]
} message]} {
  puts "FAIL top floorplan: could not be checked: $message"
  exit 1
}

if {$misses > 0} {
  puts "$misses floorplan target(s) missed"
  exit 1
}
puts "floorplan targets met"
