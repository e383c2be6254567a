# vue floorplan: four rows of mirrored bank pairs around the spine, and pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bank_master [[ord::get_db] findMaster vue_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Banks
# Row r holds u_bank{2r} on the west in R0 and u_bank{2r+1} on the east in MY,
# so the pins of both face the spine. Row 0 stands on the south strip, and the
# rows are one channel apart. Corners go to the site grid in x and to 2.16 um
# in y, a multiple of both the row height and the M4 pitch, and place_macro
# then puts the pins of plain and mirrored copies alike on the M4 tracks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vue_bank"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 920 "Expected eight vue_bank instances, found [llength $banks]."
}

set site_width 0.054
set row_grid 2.16
set east_x [expr {floor(($die_width - $bank_width) / $site_width) * $site_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$::env(TOP_SOUTH_STRIP) + $row * ($bank_height + $::env(TOP_CHANNEL))}]
  set y [expr {round($y / $row_grid) * $row_grid}]
  place_macro -macro_name u_bank[expr {2 * $row}] -location [list 0 $y] -orientation R0
  place_macro -macro_name u_bank[expr {2 * $row + 1}] -location [list $east_x $y] -orientation MY
}
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 921 "$name lies outside the die after snapping."
  }
  $inst setPlacementStatus FIRM
}

# Pins
# Update ports and the reset enter the south edge around the spine, APB
# takes the south-west corner and the test ports the south edge east of the
# update ports. The drain port leaves the north edge above the spine. The
# clock enters the west edge in the channel between rows 1 and 2, so that its
# root stands at the middle of the spine, every bank pin lies within about
# 320 um of it along the spine, and only the APB corner lies farther. The constraints stay with the database, and the
# flow places the pins by them once the cells have a first placement.
set spine_middle [expr {$die_width / 2}]
set south_pins {
  apb   0.01 0.22 {pclk presetn apb_*}
  lane0 0.26 0.37 {upd0_*}
  lane1 0.37 0.48 {upd1_*}
  reset 0.48 0.52 {rst_n}
  lane2 0.52 0.63 {upd2_*}
  lane3 0.63 0.74 {upd3_*}
  test  0.77 0.99 {scan_*}
}
foreach {group from to pins} $south_pins {
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]] \
    -pin_names $pins
}
set channel_low [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] yMax]]
set channel_high [ord::dbu_to_microns [[[$block findInst u_bank4] getBBox] yMin]]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$channel_low + 1}] [expr {$channel_high - 1}]] \
  -pin_names {clk}

# The drain pins stay within 20 um of the spine's middle, so that drn_ready's
# fan-out to the 64-bit port register spans a short stretch of the north strip.
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$spine_middle - 20}] [expr {$spine_middle + 20}]] \
  -pin_names {drn_*}
