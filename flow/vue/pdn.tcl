# vue power grid: rails and M5/M6 straps beside the banks, M7 onto the banks'
# M6 pins, and an M8/M9 mesh under the bumps

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 and M6 straps stop at the banks, whose obstructions cover those
# layers, so the M6 bands over the banks stay free for the top's signals.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 straps
# A pair of 0.544 um straps with their spacing takes 24 of the 170 M7 tracks in
# each 10.88 um, which leaves 86% of the tracks to signals, against the two
# thirds that the spine's north-south runs need.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.88 -offset 2.0

# Mesh
# M8 spreads the current east to west. Each column of bumps gets three M9
# straps of its net, one under the pad's middle and one 2 um inside each of
# its edges, so that a pad feeds three straps. VDD bumps start half a pitch
# from the die's corner and VSS bumps a whole pitch.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
set bump_pitch $::env(TOP_BUMP_PITCH)
set spread [expr {$::env(TOP_BUMP_PAD) / 2.0 - 2.0}]
foreach {net first} [list VDD [expr {$bump_pitch / 2.0}] VSS $bump_pitch] {
  foreach shift [list -$spread 0.0 $spread] {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch \
      -offset [expr {$first + $shift}] -nets $net
  }
}

# Vias
# Above M6 the default via arrays break the cut spacing, so each connection
# gets a cut pitch that leaves the kit's spacing between cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# The banks' supply pins are M6 straps. The top's M7 straps pass over every
# bank and drop onto them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells vue_bank -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
