# Copy of a placed vue_bank with floorplan and scan faults, for check_bank_floorplan
# BANK_PLACED_DB names the placed bank and BANK_FAULTY_DB the copy to write.

read_db $::env(BANK_PLACED_DB)
set block [ord::get_db_block]

# A west-column SRAM turned to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}

# drn_valid moved to the north edge
set bterm [$block findBTerm drn_valid]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 20000 [expr {[$die yMax] - 100}] 20024 [$die yMax]
$bpin setPlacementStatus PLACED

# One scan flop back to a plain flop
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    break
  }
}

# Die made taller, off the grid
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 0.5]}]
$block setDieArea $taller

write_db $::env(BANK_FAULTY_DB)
