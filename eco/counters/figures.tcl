# Counters ECO: slew, capacitance, hold and setup figures of a session

proc eco_violations {file} {
  set count 0
  set worst {0 - -}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin value slack]} continue
    incr count
    if {$slack < [lindex $worst 0]} { set worst [list $slack $pin $value] }
  }
  close $report
  return [list $count {*}$worst]
}

proc eco_figures {stage} {
  set figures {}
  foreach {check scene options} {
    slew slow {-max_slew}
    capacitance slow {-max_capacitance}
    hold fast {-min_delay -format end}
    setup slow {-max_delay -format end}
  } {
    set file $::env(REPORTS_DIR)/6_counters_${stage}_$check.rpt
    report_check_types {*}$options -violators -no_line_splits -scenes $scene > $file
    dict set figures $check [eco_violations $file]
  }
  dict set figures setup_worst [format %.2f [worst_slack -max]]
  dict set figures hold_worst [format %.2f [worst_slack -min]]
  return $figures
}

