# vue LEF for chip integration: the routed top's abstract with its bump straps
# Run by ORFS 'make run' with TOP_VIEW_ODB and TOP_VIEWS set. The abstract is
# written with the call that ORFS's generate_abstract step makes. That step is
# not run, because it also writes a Liberty with both corners loaded at once.

read_db $::env(TOP_VIEW_ODB)
set block [ord::get_db_block]
file mkdir $::env(TOP_VIEWS)
set abstract $::env(TOP_VIEWS)/vue.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set source [open $abstract]
set lef [read $source]
close $source
file delete $abstract

# Supply pins
# write_abstract_lef gives VDD and VSS only the stubs where the M1, M2, M6 and
# M8 straps meet the die edge. The bumps land on the M9 straps, so those are
# added to each supply pin.
foreach net {VDD VSS} {
  set rectangles ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      append rectangles [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {$rectangles eq ""} {
    utl::error FLW 945 "No M9 straps on $net in $::env(TOP_VIEW_ODB)."
  }
  set pin [string first "\n  PIN $net\n" $lef]
  set at [string first "\n    END\n  END $net\n" $lef $pin]
  if {$pin < 0 || $at < 0} {
    utl::error FLW 946 "No supply pin $net in the abstract of $::env(TOP_VIEW_ODB)."
  }
  set lef [string replace $lef $at $at "\n      LAYER M9 ;\n[string trimright $rectangles]\n"]
}

set view [open $::env(TOP_VIEWS)/vue.lef w]
puts $view "# Written by flow/vue/abstract.tcl from the abstract of [file tail $::env(TOP_VIEW_ODB)]"
puts -nonewline $view $lef
close $view
utl::info FLW 947 "Abstract $::env(TOP_VIEWS)/vue.lef."
