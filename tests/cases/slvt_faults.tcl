# Copy of a vue_bank with half of its LVT and RVT cells swapped to SLVT, for check_slvt_share
# BANK_DB names the database and BANK_FAULTY_DB the copy to write.

read_db $::env(BANK_DB)
set block [ord::get_db_block]
set swapped 0
set index 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name {_SL} slvt_name] || [incr index] % 2} {
    continue
  }
  set slvt [[ord::get_db] findMaster $slvt_name]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}

puts "Swapped $swapped cells to SLVT."
write_db $::env(BANK_FAULTY_DB)
