# Hold repair with delay cells, and each delay cell sized to the delay its path needs
#
# The platform bars its xp cells, and with them the HB delay cells (HB1xp67 to
# HB4xp67: 13, 20, 27 and 35 ps at FF with a light load, against 14 ps for
# BUFx2, at 58% to 140% of BUFx2's area). repair_timing takes one delay cell
# for all the paths it mends, the one that gives the most delay per area, and
# that is HB4xp67 (35 ps at FF, 69 ps at SS). A scan hop that misses by 2 ps
# then gets 35 ps, and a port path that misses by 90 ps gets three cells.
#
# vue_hold_repair runs the repair with the HB cells allowed, then once more
# with them barred again, for the few endpoints that a delay cell could not
# mend (a port whose net already carries one, say), and then sizes each HB
# cell down to the smallest that keeps the hold slack through it at the
# repair's own margin (or at HOLD_SIZING_FLOOR, where that is set higher),
# and its setup slack at zero or where it stood. A cell that no smaller size
# keeps there stays as the repair chose it.

proc vue_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc vue_hold_repair {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing_helper -hold {*}$args
  set_dont_use $delay_cells
  repair_timing_helper -hold {*}$args
  set margin 0
  if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  if {[env_var_exists_and_non_empty HOLD_SIZING_FLOOR]} {
    set margin [expr {max($margin, $::env(HOLD_SIZING_FLOOR))}]
  }
  vue_size_hold_cells $margin
}

proc vue_size_hold_cells {margin} {
  set sized 0
  set kept 0
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![vue_hold_cell $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^HB([1-4])xp67_ASAP7_75t_(.*)$} $master -> size vt]} continue
    set cell [get_cells [$inst getName]]
    set pin [get_pins [$inst getName]/Y]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set hold_floor [expr {min($margin, $hold)}]
    set setup_floor [expr {min(0.0, $setup)}]
    set chosen $size
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      replace_cell $cell [lindex [get_lib_cells */HB${smaller}xp67_ASAP7_75t_$vt] 0]
      if {[get_property $pin slack_min] >= $hold_floor && [get_property $pin slack_max] >= $setup_floor} {
        set chosen $smaller
        break
      }
    }
    if {$chosen == $size} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr kept
    } else {
      incr sized
    }
    dict incr counts HB$chosen
  }
  utl::info FLW 930 "Hold delay cells: $sized sized down, $kept kept; [join [lmap {k v} $counts {list $k $v}] {, }]."
}
