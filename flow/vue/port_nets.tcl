# vue input port nets that hold repair must leave alone
#
# Hold repair puts its delay cells on the net of the violating loads' driver,
# for all the loads on it that miss. Behind an input port that net is the
# input buffer's, and there a short branch (a skid register's D, a taken
# flag's gate) shares it with the long path to a port register. On the rebuilt
# top one delay cell behind drn_ready's buffer (131 ps at SS) took the drain
# port register from +87 to -44 ps at the tree stage, and one behind
# upd2_valid's (119 ps) took update lane 2 to -116 ps.
#
# vue_split_port_loads gives each register data pin behind an input buffer a
# buffer of its own where the buffer also drives logic, and vue_port_nets
# returns the port nets and the input buffers' nets that drive no register
# data pin: with those held by set_dont_touch, hold repair delays only the
# branches that need it.

proc vue_register_data_pin {term} {
  set master [[$term getInst] getMaster]
  return [expr {[$master isSequential] && [[$term getMTerm] getName] in {D SI}}]
}

proc vue_input_buffers {} {
  set buffers {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [list $port $inst]
      }
    }
  }
  return $buffers
}

proc vue_split_port_loads {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set count 0
  foreach entry [vue_input_buffers] {
    lassign $entry port buffer
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers {}
    set others 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[vue_register_data_pin $term]} {
        lappend registers $term
      } else {
        incr others
      }
    }
    if {!$others || ![llength $registers]} continue
    foreach term $registers {
      set name port_split_$count
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_out]
      $term disconnect
      $term connect $branch
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $branch
      $inst setLocation {*}[[$term getInst] getLocation]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

proc vue_port_nets {} {
  set nets {}
  foreach entry [vue_input_buffers] {
    lassign $entry port buffer
    lappend nets [$port getNet]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [vue_register_data_pin $term]} {
        incr registers
      }
    }
    if {!$registers} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
