# vue_bank LEF for the top: ORFS's abstract with the reserved M6 bands opened
# Run by ORFS 'make run' after do-generate_abstract, with ABSTRACT_SOURCE and
# BANK_VIEWS set.

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Reserved bands
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
if {[llength $bands] != 3} {
  utl::error FLW 940 "Expected three reserved M6 bands, found [llength $bands]."
}
set bands [lsort -real -index 0 $bands]

# M6 cover
# generate_abstract covers each layer that holds a shape from edge to edge, so
# the M6 straps close the bands too. The cover is cut into the stretches
# between the bands, which leaves the bands free for the top's wires.
set source [open $::env(RESULTS_DIR)/vue_bank.lef]
set lef [read $source]
close $source
set obstructions [string first "\n  OBS\n" $lef]
set cover {LAYER M6 ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
if {$obstructions < 0 || ![regexp -indices -start $obstructions $cover $lef span]
    || ![regexp -start $obstructions $cover $lef -> left bottom right top]} {
  utl::error FLW 941 "No M6 cover in the obstructions of $::env(RESULTS_DIR)/vue_bank.lef."
}
set rectangles "LAYER M6 ;\n"
set low $bottom
foreach band $bands {
  lassign $band band_low band_high
  append rectangles [format "     RECT  %s %.3f %s %.3f ;\n" $left $low $right $band_low]
  set low $band_high
}
append rectangles [format "     RECT  %s %.3f %s %s ;\n" $left $low $right $top]
set lef [string replace $lef {*}$span $rectangles]

file mkdir $::env(BANK_VIEWS)
set view [open $::env(BANK_VIEWS)/vue_bank.lef w]
puts $view "# Written by flow/vue_bank/abstract.tcl from the abstract of $::env(ABSTRACT_SOURCE).odb"
puts -nonewline $view $lef
close $view
utl::info FLW 942 "Abstract $::env(BANK_VIEWS)/vue_bank.lef, M6 open over [join [lmap band $bands {format %.3f-%.3f {*}$band}] {, }] um."
