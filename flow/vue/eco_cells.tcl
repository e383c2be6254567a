# vue ECO: the misses that the swaps leave, mended by a few cells
#
# Sourced by eco.tcl after its swaps. The release run's top kept five hold
# misses at FF after them (-6.85 ps at worst): scan and skid registers of
# two update ports, whose gated clock runs 126 um on M5 from the tree and
# comes 67 ps after the clock of the registers that feed them, on data paths
# with no cell left to slow. One register clock pin read 96 ps of slew at TT
# against the 60 ps limit: u_link5/bank_req_value[17], at the far end of a
# leaf net that the router laid on M2 and M3.
#
# vue_eco_cell_misses counts what this step mends. vue_eco_cells moves each
# register clock pin with more than 58 ps of slew at SS behind the nearest
# clock repeater on its net (within 15 um), or behind a repeater of its own,
# and then puts one delay cell in front of each hold endpoint under 3 ps at
# FF. Slews on this top read at most 1% higher at TT than at SS, hence the
# 2 ps under the limit.
#
# The floor of 3 ps: in trial eco2 on the release run's top the floor was
# given to find_timing_paths in seconds, where it takes the library's unit
# (ps), and so stood at zero; one endpoint at +0.02 ps here read -0.01 ps at
# sign-off (u_ingress1.u_port.skid_data[39]/SI), and that sign-off had 9
# endpoints under 3 ps at FF.
#
# A moved register's data inputs have a floor and a target of their own. Its
# clock pin joins the repeater's net after extraction, so this step times the
# repeater without the pin's wire and load: in trial eco2 the moved register
# u_link5/bank_req_value[17] kept its SI hold above the floor here and read
# -1.52 ps at sign-off, its clock 47.6 ps behind vue_sink_repeater_8 at FF.
# The estimator's own per-net estimate (est::estimate_parasitic_net) stopped
# the session with signal 11 on that net, so the margin stands in for it.

set ::eco_clock_slew_limit 58
set ::eco_hold_target 5
set ::eco_hold_floor 3
set ::eco_setup_floor 10
set ::eco_moved_hold_floor 10
set ::eco_moved_registers {}

proc eco_register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend pins $term
  }
  return $pins
}

proc eco_sta_pin {term} {
  return [get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
}

proc eco_slow_clock_pins {} {
  set found {}
  foreach term [eco_register_clock_pins] {
    set slew [get_property [eco_sta_pin $term] slew_max]
    if {$slew > $::eco_clock_slew_limit} {
      lappend found [list $term $slew]
    }
  }
  return $found
}

proc eco_hold_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $::eco_hold_floor] {
    dict set found [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  # Data inputs of the registers whose clock pins were moved
  foreach name $::eco_moved_registers {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $::eco_moved_hold_floor && ![dict exists $found [get_full_name $pin]]} {
        dict set found [get_full_name $pin] $slack
      }
    }
  }
  set list {}
  dict for {pin slack} $found {
    lappend list [list $pin $slack]
  }
  return $list
}

proc vue_eco_cell_misses {} {
  return [expr {[llength [eco_slow_clock_pins]] + [llength [eco_hold_endpoints]]}]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer on net whose output drives register clock pins alone
proc eco_leaf_repeaters {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set leaf 1
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "CLK"} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_clock_moves {prefix} {
  set block [ord::get_db_block]
  set moves {}
  set index 0
  foreach entry [eco_slow_clock_pins] {
    lassign $entry term slew
    set inst [$term getInst]
    set net [$term getNet]
    lassign [eco_center $inst] x y
    set best ""
    set best_distance [ord::microns_to_dbu 15]
    foreach repeater [eco_leaf_repeaters $net] {
      lassign [eco_center $repeater] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set best $repeater
        set best_distance $distance
      }
    }
    $term disconnect
    if {$best ne ""} {
      $term connect [[$best getFirstOutput] getNet]
      set to [$best getName]
    } else {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      set to ${prefix}_clock_repeater_$index
      incr index
      set repeater [odb::dbInst_create $block $master $to]
      set out [odb::dbNet_create $block ${to}_out]
      $out setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $out
      $term connect $out
      $repeater setLocation [expr {$x - [[$repeater getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
      $repeater setPlacementStatus PLACED
    }
    lappend moves [list [$inst getName] [format %.1f $slew] $to]
    lappend ::eco_moved_registers [string map {\\ {}} [$inst getName]]
  }
  return $moves
}

# One delay cell at each hold endpoint under eco_hold_floor (on a moved
# register, eco_moved_hold_floor), the smallest that brings it to
# eco_hold_target (eco_moved_hold_floor) with eco_setup_floor of setup left
proc eco_hold_cells {prefix} {
  set masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set cells {}
  set index 0
  foreach entry [eco_hold_endpoints] {
    lassign $entry endpoint slack
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      lappend cells [list $endpoint $slack - port]
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [eco_center $inst] x y
    set name ${prefix}_hold_$index
    incr index
    insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer makes the name unique, so the cell is found as the driver
    set name [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set name [string map {\\ {}} [$name getName]]
    set chosen [lindex $masters 0]
    set target $::eco_hold_target
    if {[string map {\\ {}} [$inst getName]] in $::eco_moved_registers} {
      set target $::eco_moved_hold_floor
    }
    foreach master [lrange $masters 1 end] {
      if {[get_property $pin slack_min] >= $target} break
      replace_cell $name $master
      if {[get_property $pin slack_max] < $::eco_setup_floor} {
        replace_cell $name $chosen
        break
      }
      set chosen $master
    }
    lappend cells [list $endpoint [format %.2f $slack] $chosen \
      [format %.2f [get_property $pin slack_min]] [format %.2f [get_property $pin slack_max]]]
  }
  return $cells
}
