# Copy of the top with u_bank6 moved 8 um north, for the channel width of check_top_floorplan
# TOP_ODB names the database and TOP_FAULTY_DB the copy to write.

read_db $::env(TOP_ODB)
set bank [[ord::get_db_block] findInst u_bank6]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + [ord::microns_to_dbu 8]}]
write_db $::env(TOP_FAULTY_DB)
