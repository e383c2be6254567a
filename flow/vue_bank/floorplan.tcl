# vue_bank floorplan: SRAM cluster, reserved M6 bands and pin groups

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]

# SRAM cluster
# Two columns stand against the west edge of the core, centred vertically. The
# west column is mirrored, so that the pins of all four face the channel
# between the columns. Corners lie on a 0.432 by 2.16 um grid, common to the
# sites, the rows and the M4 and M5 tracks, so every SRAM pin is on a track.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  utl::error FLW 910 "Expected four fakeram_256x64 instances, found [llength $srams]."
}

# The two SRAMs of a column stand one grid step apart. Abutted, their M4 pins
# and obstructions at the shared edge broke the M4 spacing rule.
set sram_width 16.72
set sram_height 42.0
set channel 12.0
set gap 2.16
set west_x [ord::dbu_to_microns [$core xMin]]
set east_x [expr {ceil(($west_x + $sram_width + $channel) / 0.432) * 0.432}]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set south_y [expr {round(($core_middle - $sram_height - $gap / 2) / 2.16) * 2.16}]
set north_y [expr {$south_y + $sram_height + $gap}]

place_macro -macro_name [lindex $srams 0] -location [list $west_x $south_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 2] -location [list $east_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $srams 3] -location [list $east_x $north_y] -orientation R0 -exact
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# Reserved M6 bands
# The top level routes over the bank on a third of the M6 tracks, in three
# horizontal bands centred at a sixth, a half and five sixths of the height.
# Band edges fall midway between tracks.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch 0.064
set m6_offset 0.016
set m6_tracks [expr {int(($die_height - $m6_offset) / $m6_pitch) + 1}]
set band_tracks [expr {int(ceil($m6_tracks / 9.0))}]
foreach centre {0.1667 0.5 0.8333} {
  set first [expr {int(round($centre * $m6_tracks - $band_tracks / 2.0))}]
  set low [expr {$m6_offset + ($first - 0.5) * $m6_pitch}]
  set high [expr {$low + $band_tracks * $m6_pitch}]
  odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $low] \
    [$die xMax] [ord::microns_to_dbu $high]
}

# Pin groups
# Every pin sits on the east edge, which faces the spine. From south to north
# the groups are test, requests and credit, clock with reset, configuration,
# commands and status, and drain, which leaves toward the north strip. Each
# group gets a stretch of the edge, given as fractions of the die height.
foreach {from to pins} {
  0.04 0.12 {scan_en scan_mode scan_in* scan_out*}
  0.15 0.42 {req_valid req_index* req_value* req_credit}
  0.495 0.505 {clk}
  0.44 0.60 {rst_n cfg_op cfg_init* cmd_init cmd_flush sts_done sts_merge sts_rmw}
  0.62 0.97 {drn_req drn_addr* drn_clear drn_valid drn_data*}
} {
  set region [format "right:%.3f-%.3f" [expr {$from * $die_height}] [expr {$to * $die_height}]]
  set_io_pin_constraint -region $region -pin_names $pins
}
