# vue placement fences: link registers beside their banks, mid-way stages on the spine

set block [ord::get_db_block]

proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 930 "Fence $name matches no instance."
  }
  utl::info FLW 931 "Fence $name at $box holds $members instances."
}

# Link registers
# Each bank's link registers stand in a strip of the spine along its port
# edge, 7.56 um wide with the rows' halo. The middle of the spine, about 15 um,
# holds the crossbar and the buffers of the long north-south runs.
set link_width 7.56
for {set bank 0} {$bank < 8} {incr bank} {
  set box [[$block findInst u_bank$bank] getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$bank % 2 == 0} {
    set west [ord::dbu_to_microns [$box xMax]]
    set east [expr {$west + $link_width}]
  } else {
    set east [ord::dbu_to_microns [$box xMin]]
    set west [expr {$east - $link_width}]
  }
  fence link$bank [list $west $low $east $high] [list "u_link$bank\[./\]*"]
}

# Mid-way stages
# The spine between the two link strips carries the ingress lanes from the
# south strip to the crossbar at the spine's centre, and the drain words on
# to the north strip. The ingress hash stages stand half way along the first
# run, in 100 um of spine, and the drain stage half way along the second, in
# 60 um.
# A channel of 2.7 um on either side stays open for buffers, which join no
# fence.
set channel 2.7
set west_bank [[$block findInst u_bank0] getBBox]
set east_bank [[$block findInst u_bank1] getBBox]
set spine_west [expr {[ord::dbu_to_microns [$west_bank xMax]] + $link_width + $channel}]
set spine_east [expr {[ord::dbu_to_microns [$east_bank xMin]] - $link_width - $channel}]
set south [ord::dbu_to_microns [$west_bank yMin]]
set row1_top [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] yMax]]
set row2_bottom [ord::dbu_to_microns [[[$block findInst u_bank4] getBBox] yMin]]
set centre [expr {($row1_top + $row2_bottom) / 2}]
set north [ord::dbu_to_microns [[$block getDieArea] yMax]]

# The ingress fence is 100 um tall: at 60 um, with the drain port fenced in
# the north strip, the global route overflowed on a few gcells at the spine
# edges of banks 0 and 1 beside it (vue-cts-ports, trials E and F).
set middle [expr {($south + $centre) / 2}]
fence ingress [list $spine_west [expr {$middle - 50}] $spine_east [expr {$middle + 50}]] \
  {u_ingress*.u_hash.*}
set middle [expr {($centre + $north) / 2}]
fence drain [list $spine_west [expr {$middle - 30}] $spine_east [expr {$middle + 30}]] \
  {u_drain_stage.*}

# Drain port register
# The port register and the taken flag load under drn_ready, whose budget
# leaves about 330 ps at SS from the pin to 66 load selects. Left free, the
# placer drew them 70 to 230 um south along the spine toward the buffer's
# entries (rebuilt top: drn_ready -40 ps at sign-off, five buffers in its
# fan-out). They stand in a box of the north strip under the drain pins. The
# next-word register and the buffer's entries stay free: their words have a
# whole cycle to the port register. With the next-word register in the box
# too, the entries followed it north and the global route overflowed at the
# spine edges of banks 0 and 1 (48 to 59 gcells, vue-route-s5); without it,
# 3 (vue-cts-ports, trial E), and none with the taller ingress fence below
# (trial F).
set core_north [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set spine_middle [expr {([ord::dbu_to_microns [$west_bank xMax]] + [ord::dbu_to_microns [$east_bank xMin]]) / 2}]
fence drain_port [list [expr {$spine_middle - 12}] [expr {$core_north - 8.64}] [expr {$spine_middle + 12}] $core_north] \
  {u_drain_output.drn_* u_drain_output.taken*}
