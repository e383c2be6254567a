# SLVT share of the standard cells over the top and its banks
#
# TOP_DB and BANK_DB name the two levels' databases. Taps, fillers and decaps
# are not counted as cells.

set limit 32.0

proc count_cells {path level} {
  if {![file readable $path]} {
    error "no readable database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  set cells 0
  set slvt 0
  set banks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "vue_bank"} {
      incr banks
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $banks]
}

if {[catch {
  foreach name {TOP_DB BANK_DB} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  lassign [count_cells $::env(TOP_DB) vue] top_cells top_slvt banks
  lassign [count_cells $::env(BANK_DB) vue_bank] bank_cells bank_slvt
  if {$banks == 0} {
    error "no vue_bank instance in the top"
  }
  set cells [expr {$top_cells + $banks * $bank_cells}]
  set slvt [expr {$top_slvt + $banks * $bank_slvt}]
  puts [format "INFO top: %d SLVT of %d cells, %.1f%%" $top_slvt $top_cells [expr {100.0 * $top_slvt / $top_cells}]]
  puts [format "INFO bank: %d SLVT of %d cells, %.1f%%, placed %d times" $bank_slvt $bank_cells \
    [expr {100.0 * $bank_slvt / $bank_cells}] $banks]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%s slvt_share: %.1f%%, %d SLVT of %d cells over the top and %d banks, %.0f%% allowed" \
    [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $slvt $cells $banks $limit]
} message]} {
  puts "FAIL slvt_share: could not be checked: $message"
  exit 1
}
exit [expr {$share > $limit}]
