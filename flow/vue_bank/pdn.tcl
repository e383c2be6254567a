# vue_bank power grid: M1 and M2 rails, M5 and M6 straps, SRAMs joined from M5

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The bank's supply pins are its M6 straps. These stay out of the reserved M6
# bands, so the straps are laid gap by gap between the obstructions that the
# floorplan left on M6. The grid ends on M6, where pdngen's default vias meet
# the deck. The top joins these pins from M7 and needs -cut_pitch there.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um. Under the reserved bands there are no M6 straps, and
# the rails there draw their current along M5 from the nearest M6 strap, up
# to 11 um away. At a 5.4 um pitch the middle of a band dropped 8 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# SRAM channel
# The rails in the channel between the SRAM columns end at the SRAMs on both
# sides, so they are fed only from the M5 straps over the channel. A second
# set of pairs halfway between the first brings the pitch there to 1.35 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set channel_west inf
set channel_east -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set channel_west [expr {min($channel_west, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set channel_east [expr {max($channel_east, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set first [expr {ceil(($channel_west - $core_west - 1.65) / 2.7) * 2.7 + 1.65}]
set pairs [expr {int(($channel_east - $core_west - 0.4 - $first) / 2.7) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $first \
  -number_of_straps $pairs

set core_low [ord::dbu_to_microns [$core yMin]]
set gap_low $core_low
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
lappend bands [list [ord::dbu_to_microns [$core yMax]] {}]
foreach band [lsort -real -index 0 $bands] {
  lassign $band band_low band_high
  set pairs [expr {int(($band_low - $gap_low - 1.2) / 5.4) + 1}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$gap_low - $core_low + 0.5}] -number_of_straps $pairs
  set gap_low $band_high
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs' supply pins are horizontal M4 bars across the whole macro. M5
# straps over each macro cross them and meet the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
