# vue before the clock tree: bank clock pins off the tree builder's view

set block [ord::get_db_block]

# Bank clock pins
# The tree builder would put the banks on a macro tree and balance it against
# the registers with long delay chains. We detach their clock pins here and
# feed them from a trunk of our own once the register tree is built.
set ::bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vue_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::bank_clocks $inst
  $pin disconnect
}
utl::info FLW 951 "Detached the clock pins of [llength $::bank_clocks] banks."
