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

# Tree wires
# With the platform's 150 um between buffers, the branches up the spine ran
# up to 170 um unbuffered, and a leaf at their end took its delay from the
# wire more than from its cells: the drain port register's leaf in the north
# strip came 18 ps before the registers' mean at SS and 32 ps after it at FF,
# against both its setup from drn_ready and its hold. Buffers every 60 um keep
# the tree's delay in its cells, which move alike at both corners.
set ::env(CTS_BUF_DISTANCE) 60
