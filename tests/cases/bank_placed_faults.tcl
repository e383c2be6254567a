# Copy of a placed vue_bank with timing, macro and supply faults, for check_placed
# BANK_PLACED_DB names the placed bank and BANK_FAULTY_DB the copy to write.

read_db $::env(BANK_PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A flop without its clock
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

# The north-west SRAM moved down onto the south-west one, and the north-east
# one moved east over the logic
foreach orient {MY R0} {
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] eq $orient} {
      lappend column $inst
    }
  }
  set column [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $column]
  set north [lindex $column end]
  lassign [$north getLocation] x y
  $north setPlacementStatus PLACED
  if {$orient eq "MY"} {
    $north setLocation $x [expr {$y - [ord::microns_to_dbu 20]}]
  } else {
    $north setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y
  }
}

# One cell moved off its site
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 0.01]}] $y
    break
  }
}

# One cell's VDD pin left open
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# A VDD shape on M3 that touches nothing
set stray [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $stray [$tech findLayer M3] [ord::microns_to_dbu 0.1] [ord::microns_to_dbu 2] \
  [ord::microns_to_dbu 0.172] [ord::microns_to_dbu 20] STRIPE

write_db $::env(BANK_FAULTY_DB)
