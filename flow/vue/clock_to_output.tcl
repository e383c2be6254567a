# Clock-to-output of a slow and a fast timing view, pin by pin
# tclsh clock_to_output.tcl SLOW.lib FAST.lib
# A fast view written in a session that also held the slow corner carries the
# slow clock-to-output. At FF the cells are about 40 % faster than at SS, so a
# fast view that keeps more than 80 % of the slow delay at any output fails.

set limit 0.80

# Delay at the smallest load of each pin's clock-to-output arcs, the larger of
# rise and fall
proc clock_to_output {path} {
  set delays {}
  set pin ""
  set clocked 0
  set table ""
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set clocked [expr {$type in {rising_edge falling_edge}}]
    } elseif {$clocked && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$clocked && $table ne "" && [regexp {values\("\s*([-0-9.eE+]+)} $line -> delay]} {
      if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
        dict set delays $pin $delay
      }
      set table ""
    }
  }
  close $source
  return $delays
}

lassign $argv slow_path fast_path
set slow [clock_to_output $slow_path]
set fast [clock_to_output $fast_path]
if {![dict size $slow]} {
  puts "FAIL clock_to_output: no clock-to-output arc in $slow_path"
  exit 1
}

set missing {}
foreach pin [dict keys $slow] {
  if {![dict exists $fast $pin]} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  puts "FAIL clock_to_output: no clock-to-output arc in $fast_path for [join $missing {, }]"
  exit 1
}

set over 0
set worst ""
set worst_ratio 0
dict for {pin slow_delay} $slow {
  set ratio [expr {[dict get $fast $pin] / $slow_delay}]
  if {$ratio > $limit} {
    incr over
  }
  if {$worst eq "" || $ratio > $worst_ratio} {
    set worst $pin
    set worst_ratio $ratio
  }
}

set summary [format "%d outputs, %d over the limit, closest %s %.1f ps fast against %.1f ps slow (%.2f, limit %.2f)" \
  [dict size $slow] $over $worst [dict get $fast $worst] [dict get $slow $worst] $worst_ratio $limit]
if {$over} {
  puts "FAIL clock_to_output: $summary"
  exit 1
}
puts "PASS clock_to_output: $summary"
