# Timing, cell and area summary of one stage's database, with a picture
# Run by ORFS 'make run RUN_SCRIPT=...' with REPORT_STAGE set, for example to 3_place.
# Before placement it gives timing without wires and the cell counts only.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set placed [expr {[string index $stage 0] >= 3}]
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$placed} {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_summary.rpt
set block [ord::get_db_block]
close [open $report w]

proc note {text} {
  global report
  set out [open $report a]
  puts $out $text
  close $out
}

# Setup at the slow corner, hold at the fast one
note "Setup, slow corner"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -format summary >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report

note "\nHold, fast corner"
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Cells by kind and by threshold voltage
set kinds {}
set flavours {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -glob -- $name {
    fakeram* {set kind sram}
    TAPCELL* {set kind tap}
    FILLER* - DECAP* {set kind fill}
    SDFH* - DFF* {set kind flop}
    ICG* {set kind "clock gate"}
    BUF* - HB* {set kind buffer}
    INV* {set kind inverter}
    TIE* {set kind tie}
    default {set kind logic}
  }
  dict incr kinds $kind
  if {$kind ni {sram tap fill}} {
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr flavours $flavour
    incr total
  }
}
note "\nCells by kind"
dict for {kind count} $kinds {
  note [format "  %-12s %6d" $kind $count]
}
note "Cells by threshold voltage, of $total"
dict for {flavour count} $flavours {
  note [format "  %-12s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
if {!$placed} {
  exit
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
note [format "Core %.0f um2, cells, taps and SRAMs %.0f um2, utilization %.1f%%" \
  $core_area $area [expr {100.0 * $area / $core_area}]]

# Picture of the placed cells, SRAMs, pins and reserved bands, without the grid
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/$stage.png
