# vue_bank before the clock tree: SRAM clock pins off the tree builder's view

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. We detach their clock pins here and hang each one
# on an ungated register leaf after the tree is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks $inst
  $pin disconnect
}
utl::info FLW 921 "Detached the clock pins of [llength $::sram_clocks] SRAMs."
