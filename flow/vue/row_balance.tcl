# vue bank row balance on routed or globally routed wires
#
# The tree stage balances the bank rows on placement estimates. On the
# rebuilt top, whose tree stage had the rows within 20 ps of each other, the
# global route read row 0 (the south end of the trunk, beside the ingress
# lanes) about 30 ps later than the other rows, and the extracted layout
# 40 to 52 ps later, which took core skew to 139 ps at SS. The rows are set
# again after the global route (global_route.tcl, with delay stages and
# threshold-voltage swaps) and on the extracted layout (eco.tcl, with swaps
# alone, which keep every route). A row's offset is its banks' mean register
# arrival less their link registers' mean, taken as the mean of SS and FF. The
# target is the mean offset of the four rows, kept inside the window's middle
# 25 ps.

source /opt/signoff/sdc.tcl

# Clock arrival at a pin, midway between early and late, at a corner
proc row_pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
}

# Each row: its driver, its delay stages in order, and its two banks
proc row_chains {} {
  set block [ord::get_db_block]
  set rows {}
  for {set row 0} {$row < 4} {incr row} {
    set driver [$block findInst bank_clock_row_$row]
    if {$driver eq "NULL"} {
      utl::error FLW 970 "No bank row driver bank_clock_row_$row."
    }
    set stages {}
    set net [[$driver findITerm Y] getNet]
    while {1} {
      set next {}
      set banks {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set name [[$term getInst] getName]
        if {[string match bank_clock_delay_${row}_* $name]} {
          set next [$term getInst]
        } elseif {[[[$term getInst] getMaster] getName] eq "vue_bank"} {
          lappend banks [$term getInst]
        }
      }
      if {$next eq ""} break
      lappend stages $next
      set net [[$next findITerm Y] getNet]
    }
    if {[llength $banks] != 2} {
      utl::error FLW 971 "Bank row $row ends on [llength $banks] bank clock pins."
    }
    lappend rows [list $row $driver $stages $banks $net]
  }
  return $rows
}

# Mean clock arrival at each bank's link registers, per corner
proc link_means {} {
  set links {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[regexp {^u_link([0-7])/} [sta::get_full_name [$pin instance]] -> bank]} {
      foreach corner {slow fast} {
        dict lappend links u_bank$bank,$corner [dict get $corners $corner]
      }
    }
  }
  return [dict map {key values} $links {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc row_offset {banks insertion links} {
  set offset 0.0
  foreach bank $banks {
    foreach corner {slow fast} {
      set link [dict get $links [$bank getName],$corner]
      set mean [expr {[row_pin_arrival [$bank getName]/clk $corner] + [dict get $insertion $corner]}]
      set offset [expr {$offset + ($mean - $link) / 4}]
    }
  }
  return $offset
}

proc row_report {rows insertion} {
  set links [link_means]
  return [join [lmap entry $rows {
    lassign $entry row driver stages banks
    format "row %d %.0f ps (%d stages)" $row [expr {[row_offset $banks $insertion $links] * 1e12}] [llength $stages]
  }] ", "]
}

# Cells that clock one row alone: its driver and stages, and the trunk past
# the last row driver on its side
proc row_cells {entry} {
  lassign $entry row driver stages banks
  set cells [list $driver {*}$stages]
  set trunks {0 bank_clock_south_0_* 3 bank_clock_north_3_*}
  if {[dict exists $trunks $row]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match [dict get $trunks $row] [$inst getName]]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# The threshold-voltage twin of a trunk cell, a step faster or slower
proc row_twin {inst faster} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
    return NULL
  }
  set order {R L SL}
  set step [expr {[lsearch $order $vt] + ($faster ? 1 : -1)}]
  if {$step < 0 || $step > 2} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $step]]
}

# A row later than the target by more than half its last stage loses that
# stage, and one more than 20 ps before it gains one. Within those bounds, a
# row more than 8 ps off takes one of its own cells a threshold-voltage step
# faster or slower, which keeps the cell's outline and its routes.
# With stages 0, only swaps are made.
proc vue_row_balance {stages_allowed} {
  set block [ord::get_db_block]
  set window_early -20e-12
  set window_late 45e-12
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set insertion {}
  foreach corner {slow fast} {
    set stream [open [file join [file dirname $::env(BANK_SLOW_LIB)] vue_bank_$corner.arrival]]
    dict set insertion $corner [expr {[string trim [read $stream]] * 1e-12}]
    close $stream
  }
  utl::info FLW 972 "Bank rows before the balance: [row_report [row_chains] $insertion]."
  set swaps 0
  # A row's stages move one way only, so that a row cannot swing between
  # one stage too many and one too few.
  set moved {}
  for {set round 1} {$round <= 8} {incr round} {
    set rows [row_chains]
    set links [link_means]
    set offsets [lmap entry $rows {row_offset [lindex $entry 3] $insertion $links}]
    set target [expr {[tcl::mathop::+ {*}$offsets] / 4}]
    set middle [expr {($window_early + $window_late) / 2}]
    set target [expr {max($middle - 12.5e-12, min($middle + 12.5e-12, $target))}]
    set moves {}
    foreach entry $rows offset $offsets {
      lassign $entry row driver stages banks net
      set deviation [expr {$offset - $target}]
      set action ""
      set way [expr {[dict exists $moved $row] ? [dict get $moved $row] : ""}]
      if {$stages_allowed && $deviation > 0 && [llength $stages] && $way ne "add"} {
        set last [lindex $stages end]
        set stage_delay [expr {[row_pin_arrival [[lindex $banks 0] getName]/clk slow] \
          - [row_pin_arrival [$last getName]/A slow]}]
        if {$deviation > $stage_delay / 2} {
          set action remove
        }
      } elseif {$stages_allowed && $deviation < -20e-12 && $way ne "remove"} {
        set action add
      }
      if {$action in {add remove}} {
        dict set moved $row $action
      }
      if {$action eq "" && abs($deviation) > 8e-12} {
        set faster [expr {$deviation > 0}]
        foreach inst [row_cells $entry] {
          set twin [row_twin $inst $faster]
          if {$twin ne "NULL"} {
            set action [list swap $inst $twin]
            break
          }
        }
      }
      if {$action ne ""} {
        lappend moves [list $action $entry]
      }
    }
    if {![llength $moves]} break
    set placed 0
    foreach move $moves {
      lassign $move action entry
      lassign $entry row driver stages banks net
      if {[lindex $action 0] eq "swap"} {
        lassign $action - inst twin
        utl::info FLW 978 "Bank row $row: [$inst getName] from [[$inst getMaster] getName] to [$twin getName]."
        $inst swapMaster $twin
        incr swaps
        continue
      }
      if {!$placed} {
        global_route -start_incremental
        set placed 1
      }
      if {$action eq "remove"} {
        set last [lindex $stages end]
        set upper [[$last findITerm A] getNet]
        foreach bank $banks {
          set pin [$bank findITerm clk]
          $pin disconnect
          $pin connect $upper
        }
        set lower [[$last findITerm Y] getNet]
        set name [$last getName]
        odb::dbInst_destroy $last
        odb::dbNet_destroy $lower
        utl::info FLW 973 "Bank row $row: delay stage $name removed."
      } else {
        set tail [expr {[llength $stages] ? [lindex $stages end] : $driver}]
        set name bank_clock_delay_${row}_[llength $stages]
        set inst [odb::dbInst_create $block $delay_master $name]
        set lower [odb::dbNet_create $block ${name}_out]
        $lower setSigType CLOCK
        foreach bank $banks {
          set pin [$bank findITerm clk]
          $pin disconnect
          $pin connect $lower
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $lower
        set location [$tail getLocation]
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [ord::microns_to_dbu 1.08]}]
        $inst setPlacementStatus PLACED
        utl::info FLW 974 "Bank row $row: delay stage $name added."
      }
    }
    if {$placed} {
      detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
      check_placement -verbose
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_row_balance_$round.rpt
    }
    if {$stages_allowed} {
      estimate_parasitics -global_routing
    }
  }
  set rows [row_chains]
  set links [link_means]
  set misses 0
  foreach entry $rows {
    set offset [row_offset [lindex $entry 3] $insertion $links]
    if {$offset < $window_early || $offset > $window_late} {
      incr misses
    }
  }
  utl::info FLW 975 "Bank rows after the balance: [row_report $rows $insertion]."
  if {$misses} {
    utl::warn FLW 976 "$misses bank rows outside the window of -20 to 45 ps."
  }
  return $swaps
}
