# Cell boxes of the counters ECO's top for eco/counters/picture.py, new cells apart

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# New cells, by the names of release 1.2's routed top
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(COUNTERS_ECO_START)/6_final.odb
set start_block [[$start_db getChip] getBlock]

set out [open $::env(REPORTS_DIR)/6_counters_boxes.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
set new 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$start_block findInst [$inst getName]] eq "NULL"} {
    set kind [expr {[regexp {^(BUF|HB)} [$master getName]] ? "new_buffer" : "new_logic"}]
    incr new
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
}
close $out
puts "Counters ECO picture: $new new cells"
