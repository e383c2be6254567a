# Scan flops in place of the plain ones
# Each DFFHQN becomes the SDFH of the same drive and Vt, and its scan enable
# reads scan_en. Until the chains are stitched, each scan input reads the
# flop's own output, which keeps it defined without a tie cell per flop.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} $master_name {SDFH\1} scan_name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop $scan_name for [$flop getName]."
  }
  set flop_name [$flop getName]
  set clock [[$flop findITerm CLK] getNet]
  set data [[$flop findITerm D] getNet]
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 902 "Replaced $swapped flops by scan flops."
