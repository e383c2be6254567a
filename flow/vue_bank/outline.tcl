# vue_bank outline from the synthesized netlist, before the floorplan is made

set block [ord::get_db_block]
set target_utilization 0.52
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Cell area, scan increment and SRAMs
# Each DFFHQN becomes the SDFH of the same drive and Vt after the floorplan,
# so its growth is counted here.
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    set sram_height [ord::dbu_to_microns [$master getHeight]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} [$master getName] {SDFH\1} scan_name]} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$scan_master getWidth]] * $row_height - $area}]
    incr flops
  }
}

# Taps
# Every row has an endcap at both ends. The channel between the SRAM columns
# cuts the rows beside the cluster in two, so those get two more. A row clear
# of the SRAMs also gets about one tap for every 50 um, since the platform
# puts them 25 um apart in alternate rows.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set cut_rows [expr {int((2 * $sram_height + 2 * $::env(MACRO_ROWS_HALO_Y)) / $row_height)}]

# Outline
# The die is twice as tall as wide, with its width on a 0.432 um and its height
# on a 2.16 um grid, common to the sites, the rows and the M4 and M5 tracks, so
# that the SRAMs land on track. The core is inset by 16 sites and 4 rows. The
# taps follow the core, so the size is worked out twice.
set inset_x [expr {16 * $site_width}]
set inset_y [expr {4 * $row_height}]
set taps 0.0
foreach pass {1 2} {
  set core_area [expr {($cell_area + $scan_area + $taps + $sram_area) / $target_utilization}]
  set b [expr {-(2 * $inset_y + 4 * $inset_x)}]
  set c [expr {4 * $inset_x * $inset_y - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 8 * $c)) / 4}]
  set die_width [expr {round($width / 0.432) * 0.432}]
  set die_height [expr {round(2 * $die_width / 2.16) * 2.16}]
  set core_width [expr {$die_width - 2 * $inset_x}]
  set core_height [expr {$die_height - 2 * $inset_y}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_count [expr {2 * $rows + 2 * $cut_rows + ($rows - $cut_rows) * int($core_width / 50)}]
  set taps [expr {$tap_count * $tap_area}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
  [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
set utilization [expr {100 * ($cell_area + $scan_area + $taps + $sram_area) / ($core_width * $core_height)}]

utl::info FLW 930 [format "Cells %.0f um2, scan swap of %d flops %.0f um2, taps %.0f um2, SRAMs %.0f um2." \
  $cell_area $flops $scan_area $taps $sram_area]
utl::info FLW 931 [format "Die %.3f by %.3f um, core %.0f um2 at %.1f%% utilization." \
  $die_width $die_height [expr {$core_width * $core_height}] $utilization]
