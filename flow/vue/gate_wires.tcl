# The update ports' skid gates: repeater chains on their long clock wires

# Clock nets from each gate up to the clock port
proc vue_gate_paths {gates} {
  set nets {}
  foreach gate $gates {
    set inst [[ord::get_db_block] findInst $gate]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict set nets $net 1
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set input ""
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      set net [$input getNet]
    }
  }
  return [dict keys $nets]
}

# Loads more than length um from their driver are grouped where they stand
# within a third of that of each other, and each group gets buffers evenly
# spaced on the line from the driver to the group's centre.
proc vue_gate_wires {length nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set limit [ord::microns_to_dbu $length]
  set reach [expr {$limit / 3}]
  set inserted 0
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set far {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [[$pin getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $pin $x $y]
      }
    }
    set groups {}
    foreach load $far {
      lassign $load pin x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex [lindex $groups $index] 0] first fx fy
        if {abs($x - $fx) + abs($y - $fy) <= $reach} {
          lset groups $index [concat [lindex $groups $index] [list $load]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $load]
      }
    }
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set stages [expr {int(ceil(double($distance) / $limit)) - 1}]
      if {$stages < 1} {
        set stages 1
      }
      set upper $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set name gate_wire_$inserted
        incr inserted
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType CLOCK
        foreach pin [$buffer getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect $upper
          } elseif {[$pin isOutputSignal]} {
            $pin connect $out
          }
        }
        set fraction [expr {double($stage) / ($stages + 1)}]
        $buffer setLocation [expr {int($dx + ($cx - $dx) * $fraction)}] [expr {int($dy + ($cy - $dy) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set upper $out
      }
      foreach load $group {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $upper
      }
    }
  }
  return $inserted
}

# Each delay buffer that the tree builder put on a port gate's path is
# bypassed for each repeater that the path took, nearest the root first.
proc vue_bypass_delay_buffers {gates count} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [lreverse [vue_gate_paths $gates]] {
    if {$removed >= $count} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]]} continue
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set upper [$input getNet]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $upper
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}
