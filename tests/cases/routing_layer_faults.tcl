# Copy of a level with signal wires where they must not be, for check_routing_layers
# ROUTED_DB names the database and ROUTED_FAULTY_DB the copy to write. The bank
# gets a wire on M7 and one inside its middle M6 band, the top one on M8.

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc add_wire {block layer name x1 y1 x2 y2} {
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

set x1 [expr {[$die xMin] + [$die dx] / 4}]
set x2 [expr {[$die xMin] + [$die dx] / 2}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {[$block getName] eq "vue_bank"} {
  add_wire $block [$tech findLayer M7] fault_high $x1 $middle $x1 [expr {$middle + [$die dy] / 8}]
  add_wire $block [$tech findLayer M6] fault_band $x1 $middle $x2 $middle
} else {
  add_wire $block [$tech findLayer M8] fault_high $x1 $middle $x2 $middle
}

write_db $::env(ROUTED_FAULTY_DB)
