# Copy of a stitched vue_bank with broken scan chains, for check_scan_chains
# SCAN_DB names the database and SCAN_FAULTY_DB the copy to write.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# First scan input behind a net, through buffers
proc first_scan_input {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
    if {[repeater $inst]} {
      set found [first_scan_input [[$inst getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flop driving a net, back through buffers
proc driving_flop {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {[repeater $inst]} {
        return [driving_flop [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  error "no driver on [$net getName]"
}

proc chain_start {block chain} {
  return [first_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}

# Chain 1 appended to chain 0, which makes it too long
set head [chain_start $block 1]
set tail_net [[$block findBTerm "scan_out\[0\]"] getNet]
$head disconnect
$head connect $tail_net
[$block findBTerm "scan_out\[0\]"] disconnect

# Chain 2 cut after scan_in, which leaves its flops on no chain
set head [chain_start $block 2]
set flop [$head getInst]
$head disconnect
$head connect [[$flop findITerm QN] getNet]

# A flop of chain 3 on a clock of its own
set flop [[chain_start $block 3] getInst]
set clock_net [odb::dbNet_create $block fault_clock]
set clock_port [odb::dbBTerm_create $clock_net fault_clock]
$clock_port setIoType INPUT
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net

# Chain 4 ending on a synchronizer's first stage
set last [driving_flop [[$block findBTerm "scan_out\[4\]"] getNet]]
$last rename "fault_sync.stage1"

# A flop with an asynchronous clear feeding chain 5
set head [chain_start $block 5]
set clear_flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_L] fault_clear_flop]
set clear_net [odb::dbNet_create $block fault_clear_output]
[$clear_flop findITerm QN] connect $clear_net
$head disconnect
$head connect $clear_net

write_db $::env(SCAN_FAULTY_DB)
