# Registers and clock gates that capture the update ports or drn_ready

# Walked through combinational cells from each port, so that an enable or a
# data select counts as well as a straight data pin. Returns database
# instance names.
proc vue_port_captures {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [$block getBTerms] {
    if {[regexp {^(upd[0-9]+_valid|upd[0-9]+_data\[[0-9]+\]|drn_ready)$} [$port getName]]} {
      lappend nets [$port getNet]
    }
  }
  set captures {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        if {[[$pin getMTerm] getName] ni {CLK SE}} {
          dict set captures [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $captures]
}
