# Flat timing and core skew of vue and its eight banks at one corner, set up by scripts/flat_timing.mk

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

set started [clock milliseconds]
set corner [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS build/flat/$corner]
file mkdir $reports
sta::set_thread_count [setting FLAT_THREADS 4]
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# Liberty of this corner
# The kit's files repeat some arcs from output pins (message 1212).
suppress_msg 1212
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}

# Netlists of both levels
set top_netlist [setting FLAT_TOP_NETLIST]
set bank_netlist [setting FLAT_BANK_NETLIST]
puts "corner $corner"
puts "bank netlist $bank_netlist"
puts "top netlist $top_netlist"
read_verilog $bank_netlist
read_verilog $top_netlist

# Link vue with every u_bankN as the bank's netlist. Physical cells without
# Liberty (taps, fill, decaps) become black boxes, which is harmless. Any other
# warning of the link, such as a port that the bank's netlist lacks, stops the
# run.
sta::redirect_string_begin
set linked [catch {link_design vue} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked} {
  error "flat_timing: link failed: $message"
}
foreach line [split $link_log "\n"] {
  if {[regexp {^Warning} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    error "flat_timing: link warning: $line"
  }
}
foreach bank $banks {
  set instance [get_cells $bank]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "vue_bank" \
        || ![llength [get_cells $bank/*]]} {
    error "flat_timing: $bank is not linked to the bank's netlist"
  }
  foreach pin [get_pins $bank/*] {
    if {[$pin net] eq "NULL"} {
      error "flat_timing: [get_full_name $pin] has no net in the top's netlist"
    }
  }
}
puts "linked [llength [get_cells -hierarchical *]] instances ([elapsed])"

# Parasitics, the top's own and the bank's once for every instance
# The top's SPEF must be read first. OpenSTA joins the two halves of a net
# that crosses a bank's boundary only in this order. Read the other way round,
# the bank's half is dropped and the net's far pins see no wire at all.
# A SPEF named "none" is skipped while developing, and the verdicts then fail.
set top_spef [setting FLAT_TOP_SPEF]
set bank_spef [setting FLAT_BANK_SPEF]
set parasitics [expr {$top_spef ne "none" && $bank_spef ne "none"}]
if {$parasitics} {
  puts "top parasitics $top_spef"
  read_spef $top_spef
  puts "bank parasitics $bank_spef"
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: no count of partially annotated drivers"
  }
  sta::redirect_file_begin $reports/parasitics.rpt
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  if {$partial} {
    error "flat_timing: $partial drivers are partly annotated, see $reports/parasitics.rpt"
  }
} else {
  puts "no parasitics read: the verdicts below fail"
}
puts "parasitics read ([elapsed])"

# Functional constraints of the top
# The SDC's mean-arrival references need clocks that are already propagated.
# Unsetting FLOW_TEST_INPUTS_FREE keeps scan_en and scan_mode at 0. Nothing
# may be timed between the SPEF and the SDC's set_load, because a load set
# after a timing update is timed without it until the SPEF is read again.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_TEST_INPUTS_FREE)
foreach sdc [setting FLAT_SDC] {
  puts "constraints $sdc"
  read_sdc $sdc
}

# The SRAM has only a typical view, so it keeps twice the cell derate here, as
# in the bank's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budget references
# at_mean_arrival in the SDC gives each port budget of the top, as its
# reference pin, the register clock pin nearest this session's mean clock
# arrival. Here the mean runs over the clock pins of both levels, since the
# banks are netlists and not macros; the top's own sign-off takes its own
# registers alone and so picks another register. A port path takes its
# reference's early or late arrival in place of the clock at the port (an
# input's hold path starts at the early one), so another reference moves
# those slacks with it.
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    lassign [::clock_arrival::measure $clock] name sinks means
    set mean [expr {[dict size $means] ? [sta::time_sta_ui [lindex [dict values $means] 0]] : 0.0}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend references [list $clock [get_full_name $pin] [expr {($early + $late) / 2.0}] \
      $early $late $mean [dict size $sinks]]
  }
}
foreach reference $references {
  lassign $reference clock pin time early late mean count
  puts [format "reference %s at %s: %s, arrival %.2f ps (early %.2f, late %.2f); mean %.2f ps over %d clock pins" \
    $clock $corner $pin $time $early $late $mean $count]
}
if {![llength $references]} {
  puts "reference: the constraints chose no register by at_mean_arrival"
}

# Whole design
# Every timed path of the flat design, inside the top, inside each bank copy
# and across their boundary. Setup is judged at SS and hold at FF, where the
# specification sets them; the other figure of each corner is reported only.
switch -- $corner {
  SS {set judged max}
  FF {set judged min}
  default {set judged {max min}}
}

# Worst path of one side and its endpoints below zero, worst first
proc design_paths {delay limit} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $limit \
              -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[llength $found] && $slack >= 0} {
      break
    }
    lappend found [list $slack [get_full_name [get_property $end endpoint]] \
                     [get_full_name [get_property $end startpoint]]]
  }
  return $found
}

set design {}
foreach {delay check} {max setup min hold} {
  set paths [design_paths $delay 20]
  set below {}
  foreach path $paths {
    if {[lindex $path 0] < 0} {
      lappend below $path
    }
  }
  set worst [lindex $paths 0]
  dict set design $check [dict create delay $delay judged [expr {$delay in $judged}] \
    worst $worst below $below count [sta::endpoint_violation_count $delay] \
    total [total_negative_slack -$delay]]
}
foreach check {setup hold} {
  if {![llength [dict get $design $check worst]]} {
    error "flat_timing: no timed $check path in the design"
  }
}
set worst_setup [lindex [dict get $design setup worst] 0]
set worst_hold [lindex [dict get $design hold worst] 0]
sta::redirect_file_begin $reports/worst.rpt
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}
foreach check {setup hold} {
  if {[dict get $design $check count]} {
    report_checks -path_delay [dict get $design $check delay] -slack_max 0 \
      -group_path_count 50 -endpoint_path_count 1 -format end
  }
}
sta::redirect_file_end
puts [format "design worst setup %.2f ps, worst hold %.2f ps (%s)" $worst_setup $worst_hold [elapsed]]

# Every search below repeats that clk and pclk share no period (message
# 1010). Their crossings are bounded by set_max_delay in the SDC.
suppress_msg 1010

# Register clock arrivals in clk
# Each register's arrival is the midpoint of its early and late arrival, so
# the OCV derates widen no skew.
if {[llength [all_registers -fall_clock clk -clock_pins]]} {
  error "flat_timing: registers on the falling edge of clk are not handled"
}
set arrival {}
set register_times {}
set sram_times {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set time [expr {($late + $early) / 2.0}]
  set cell [get_cells -of_objects $pin]
  dict set arrival [get_full_name $cell] $time
  set record [list $time $late [get_full_name $pin]]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend sram_times $record
  } else {
    lappend register_times $record
  }
}
set counts {}
foreach record [concat $register_times $sram_times] {
  if {[regexp {^(u_bank\d+)/} [lindex $record 2] -> owner]} {
    dict incr counts $owner
  }
}
set most [tcl::mathfunc::max 0 {*}[dict values $counts]]
foreach bank $banks {
  set count [expr {[dict exists $counts $bank] ? [dict get $counts $bank] : 0}]
  if {$count == 0 || $count != $most} {
    error "flat_timing: clk reaches $count registers and SRAMs in $bank, $most in another bank"
  }
}
puts "[llength $register_times] registers and [llength $sram_times] SRAMs on clk ([elapsed])"

# Port groups
proc port_group {port} {
  switch -glob -- $port {
    clk {return ""}
    rst_n {return rst_n}
    req_credit {return credit}
    req_* {return req}
    cfg_* {return cfg}
    cmd_* {return cmd}
    sts_* {return sts}
    drn_* {return drn}
    scan_* {return scan}
  }
  error "flat_timing: bank port $port belongs to no group"
}

# Worst path through a group of bank pins; the path ends of one search are
# freed by the next, so each is read and reported at once.
proc worst_through {pins delay label} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set result [list [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
  set paths [open $::paths_file a]
  puts $paths "==== $label"
  close $paths
  sta::redirect_file_append_begin $::paths_file
  sta::report_path_end $worst
  sta::redirect_file_end
  return $result
}

# Launch minus capture arrival over the registers on both sides of one pin
proc pin_skew {pin} {
  global arrival
  set launches [get_fanin -to $pin -flat -startpoints_only]
  set captures [get_fanout -from $pin -flat -endpoints_only]
  set launch_times {}
  foreach start [get_cells -of_objects $launches] {
    set name [get_full_name $start]
    if {[dict exists $arrival $name]} {
      lappend launch_times [list [dict get $arrival $name] $name]
    }
  }
  set capture_times {}
  foreach end [get_cells -of_objects $captures] {
    set name [get_full_name $end]
    if {[dict exists $arrival $name]} {
      lappend capture_times [list [dict get $arrival $name] $name]
    }
  }
  if {![llength $launch_times] || ![llength $capture_times]} {
    return {}
  }
  set launch_times [lsort -real -index 0 $launch_times]
  set capture_times [lsort -real -index 0 $capture_times]
  set late [expr {[lindex $launch_times end 0] - [lindex $capture_times 0 0]}]
  set early [expr {[lindex $launch_times 0 0] - [lindex $capture_times end 0]}]
  if {abs($late) >= abs($early)} {
    return [list $late [lindex $launch_times end 1] [lindex $capture_times 0 1]]
  }
  return [list $early [lindex $launch_times 0 1] [lindex $capture_times end 1]]
}

# Bank port paths
# u_bank{2r} is the west bank of row r in R0 and u_bank{2r+1} the east one in
# MY. Rows 0 and 3 are at the ends of the spine, rows 1 and 2 at its centre.
# Port paths are written with their clock paths, which show where the trees
# of the two levels part.
set paths_file $reports/port_paths.rpt
close [open $paths_file w]
sta::set_report_path_format full_clock_expanded
set rows {}
set misses {}
set unregistered {}
set worst_port_skew {}
set group_order {{req input} {credit output} {cfg input} {cmd input} {sts output}
  {drn input} {drn output} {rst_n input} {scan input} {scan output}}
foreach bank $banks {
  set index [string range $bank 6 end]
  set row [expr {$index / 2}]
  set side [expr {$index % 2 ? "east MY" : "west R0"}]
  set place [expr {$row == 0 || $row == 3 ? "end" : "centre"}]
  set groups {}
  foreach pin [get_pins $bank/*] {
    set group [port_group [get_property $pin name]]
    if {$group ne ""} {
      dict lappend groups [list $group [get_property $pin direction]] $pin
    }
  }
  set keys {}
  foreach key $group_order {
    if {[dict exists $groups $key]} {
      lappend keys $key
    }
  }
  foreach key [dict keys $groups] {
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  foreach key $keys {
    lassign $key group direction
    set pins [dict get $groups $key]
    set label "$bank $group $direction"

    set setup [worst_through $pins max "$label setup"]
    set hold [worst_through $pins min "$label hold"]

    set skew {}
    foreach pin $pins {
      set figure [pin_skew $pin]
      if {![llength $figure]} {
        if {$group ne "scan"} {
          lappend unregistered [get_full_name $pin]
        }
        continue
      }
      if {![llength $skew] || abs([lindex $figure 0]) > abs([lindex $skew 0])} {
        set skew $figure
      }
    }
    if {[llength $skew] && (![llength $worst_port_skew] \
          || abs([lindex $skew 0]) > abs([lindex $worst_port_skew 0]))} {
      set worst_port_skew [concat $skew [list $label]]
    }

    # Every group but scan must have timed paths; scan ports are cut by
    # scan_mode in this mode.
    foreach {check figure} [list setup $setup hold $hold] {
      if {![llength $figure]} {
        if {$group ne "scan"} {
          lappend misses [list -Inf "no timed $check path through $label"]
        }
      } elseif {[lindex $figure 0] < 0} {
        lappend misses [list [lindex $figure 0] \
          [format "%s %.2f ps at %s (%s to %s)" $check [lindex $figure 0] $label \
             [lindex $figure 1] [lindex $figure 2]]]
      }
    }
    lappend rows [list $bank $side $row $place $group $direction [llength $pins] $setup $hold $skew]
  }
  puts "$bank done ([elapsed])"
}

# Port table
proc slack_text {figure} {
  if {![llength $figure]} {
    return "none"
  }
  return [format %.2f [lindex $figure 0]]
}

proc worst_of {figures} {
  set worst {}
  foreach figure $figures {
    if {[llength $figure] && (![llength $worst] || [lindex $figure 0] < [lindex $worst 0])} {
      set worst $figure
    }
  }
  return $worst
}

# Where a path runs: top, u_bankN, or from one to the other; "port" for a
# port of the top
proc path_place {start end} {
  set places {}
  foreach name [list $start $end] {
    if {[regexp {^(u_bank\d+)/} $name -> bank]} {
      lappend places $bank
    } elseif {[string first / $name] >= 0} {
      lappend places top
    } else {
      lappend places port
    }
  }
  lassign $places from to
  return [expr {$from eq $to ? $from : "$from to $to"}]
}

proc judged_text {entry} {
  return [expr {[dict get $entry judged] ? "yes" : "no"}]
}

set table [open $reports/flat_timing.rpt w]
foreach out [list stdout $table] {
  puts $out ""
  puts $out "Flat timing at $corner, whole design: every timed path in the top, in each bank copy and across their boundary (ps)"
  puts $out ""
  puts $out [format "%-5s %-6s %9s %10s %10s  %-14s %s" check judged worst "below zero" total where "endpoint <- start point"]
  foreach check {setup hold} {
    set entry [dict get $design $check]
    lassign [dict get $entry worst] slack end start
    puts $out [format "%-5s %-6s %9.2f %10d %10.2f  %-14s %s <- %s" $check [judged_text $entry] $slack \
      [dict get $entry count] [dict get $entry total] [path_place $start $end] $end $start]
  }
  foreach check {setup hold} {
    set entry [dict get $design $check]
    set below [dict get $entry below]
    if {![llength $below]} {
      continue
    }
    puts $out ""
    puts $out [format "%s endpoints below zero at %s: %d, the first %d by slack (paths in worst.rpt)" \
      [string totitle $check] $corner [dict get $entry count] [llength $below]]
    puts $out ""
    foreach path $below {
      lassign $path slack end start
      puts $out [format "%9.2f  %-14s %s <- %s" $slack [path_place $start $end] $end $start]
    }
  }
  puts $out ""
  puts $out "Port budget references at $corner (at_mean_arrival in the constraints; arrival is the midpoint of early and late, ps)"
  puts $out ""
  puts $out [format "%-6s %9s %9s %9s %9s %6s  %s" clock arrival early late mean pins register]
  foreach reference $references {
    lassign $reference clock pin time early late mean count
    puts $out [format "%-6s %9.2f %9.2f %9.2f %9.2f %6d  %s" $clock $time $early $late $mean $count $pin]
  }
  puts $out ""
  puts $out "Flat timing at $corner, worst slack of bank port paths by direction (ps)"
  puts $out ""
  puts $out [format "%-8s %-8s %-3s %-6s %9s %9s %9s %9s" instance side row place \
    "in setup" "in hold" "out setup" "out hold"]
  foreach bank $banks {
    set figures {input {} output {}}
    foreach entry $rows {
      if {[lindex $entry 0] eq $bank} {
        lassign $entry name side row place group direction count setup hold
        dict lappend figures $direction [list $setup $hold]
      }
    }
    set cells {}
    foreach direction {input output} {
      set pairs [dict get $figures $direction]
      lappend cells [slack_text [worst_of [lmap pair $pairs {lindex $pair 0}]]]
      lappend cells [slack_text [worst_of [lmap pair $pairs {lindex $pair 1}]]]
    }
    puts $out [format "%-8s %-8s %-3s %-6s %9s %9s %9s %9s" $bank $side $row $place {*}$cells]
  }
  puts $out ""
  puts $out "Flat timing at $corner, bank port paths by group (slack and launch minus capture clock skew in ps)"
  puts $out ""
  puts $out [format "%-8s %-8s %-3s %-6s %-6s %-6s %5s %9s %9s %9s  %s" \
    instance side row place group dir pins setup hold skew "worst setup path"]
  foreach entry $rows {
    lassign $entry bank side row place group direction count setup hold skew
    set where [expr {[llength $setup] ? "[lindex $setup 1] -> [lindex $setup 2]" : ""}]
    puts $out [format "%-8s %-8s %-3s %-6s %-6s %-6s %5d %9s %9s %9s  %s" \
      $bank $side $row $place $group [expr {$direction eq "input" ? "in" : "out"}] $count \
      [slack_text $setup] [slack_text $hold] [slack_text $skew] $where]
  }
}

# Skew table
set register_times [lsort -real -index 0 $register_times]
set first [lindex $register_times 0]
set last [lindex $register_times end]
set core_skew [expr {[lindex $last 0] - [lindex $first 0]}]
set late_times [lsort -real -index 1 $register_times]
set late_skew [expr {[lindex $late_times end 1] - [lindex $late_times 0 1]}]
foreach out [list stdout $table] {
  puts $out ""
  puts $out "Clock arrival at $corner in clk, midpoint of early and late (ps)"
  puts $out ""
  puts $out [format "%-8s %-9s %6s %9s %9s %9s" level sinks count min max spread]
  foreach level [concat vue $banks] {
    foreach {kind times} [list registers $register_times sram $sram_times] {
      set values {}
      foreach record $times {
        set in_bank [regexp {^(u_bank\d+)/} [lindex $record 2] -> owner]
        if {($level eq "vue" && !$in_bank) || ($in_bank && $owner eq $level)} {
          lappend values [lindex $record 0]
        }
      }
      if {![llength $values]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-8s %-9s %6d %9.2f %9.2f %9.2f" $level $kind [llength $values] $low $high [expr {$high - $low}]]
    }
  }
  puts $out ""
  puts $out [format "Core skew over %d registers of both levels: %.2f ps, from %s (%.2f) to %s (%.2f)" \
    [llength $register_times] $core_skew [lindex $first 2] [lindex $first 0] [lindex $last 2] [lindex $last 0]]
  puts $out [format "The same on late arrivals alone: %.2f ps" $late_skew]
  if {[llength $sram_times]} {
    set sram_values {}
    foreach record $sram_times {
      lappend sram_values [lindex $record 0]
    }
    set all_low [tcl::mathfunc::min [lindex $first 0] {*}$sram_values]
    set all_high [tcl::mathfunc::max [lindex $last 0] {*}$sram_values]
    puts $out [format "SRAM clock pins %.2f to %.2f ps; registers and SRAMs together span %.2f ps" \
      [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values] [expr {$all_high - $all_low}]]
  }
  if {[llength $worst_port_skew]} {
    lassign $worst_port_skew skew launch capture label
    puts $out [format "Worst port path skew %.2f ps at %s, %s to %s" $skew $label $launch $capture]
  }
}
foreach pin $unregistered {
  puts $table "note: $pin has no clk register on one side"
}
if {[llength $unregistered]} {
  puts "note: [llength $unregistered] bank pins have no clk register on one side, such as [lrange $unregistered 0 2]"
}

# Verdicts, one for each group of checks: the whole design, the bank port
# paths and the core skew, against the specification's limit across both
# levels
set skew_limit 100.0
set misses [lsort -real -index 0 $misses]
set verdicts {}
if {!$parasitics} {
  foreach name {flat_design flat_ports flat_skew} {
    lappend verdicts "FAIL $name: no parasitics read"
  }
} else {
  set fails {}
  set figures {}
  foreach check {setup hold} {
    set entry [dict get $design $check]
    if {![dict get $entry judged]} {
      continue
    }
    lassign [dict get $entry worst] slack end start
    set text [format "%s %+.2f ps at %s, %s <- %s (%s)" $check $slack $corner $end $start [path_place $start $end]]
    if {$slack < 0} {
      set count [dict get $entry count]
      append text [format ", %d endpoint%s below zero, total %.2f ps" $count [expr {$count == 1 ? "" : "s"}] \
        [dict get $entry total]]
      lappend fails $text
    } else {
      lappend figures $text
    }
  }
  if {[llength $fails]} {
    lappend verdicts "FAIL flat_design: whole design, [join $fails {; }], see $reports/flat_timing.rpt"
  } else {
    lappend verdicts "PASS flat_design: whole design, [join $figures {; }]"
  }

  if {[llength $misses]} {
    set verdict "FAIL flat_ports: bank port paths, [lindex $misses 0 1]"
    if {[llength $misses] > 1} {
      append verdict ", and [expr {[llength $misses] - 1}] more in $reports/flat_timing.rpt"
    }
    lappend verdicts $verdict
  } else {
    set port_setup [worst_of [lmap entry $rows {lindex $entry 7}]]
    set port_hold [worst_of [lmap entry $rows {lindex $entry 8}]]
    lappend verdicts [format "PASS flat_ports: bank port paths of %d instances, worst setup %+.2f ps, worst hold %+.2f ps at %s" \
      [llength $banks] [lindex $port_setup 0] [lindex $port_hold 0] $corner]
  }

  set skew_figure [format "core skew %.2f ps at %s (limit %.0f ps)" $core_skew $corner $skew_limit]
  if {$core_skew <= $skew_limit} {
    lappend verdicts "PASS flat_skew: $skew_figure"
  } else {
    lappend verdicts "FAIL flat_skew: $skew_figure"
  }
}
puts $table ""
foreach miss $misses {
  puts $table "miss: [lindex $miss 1]"
}
foreach out [list stdout $table] {
  puts $out ""
  foreach verdict $verdicts {
    puts $out $verdict
  }
}
close $table
puts "reports in $reports ([elapsed])"
exit [expr {[llength [lsearch -all $verdicts FAIL*]] ? 1 : 0}]
