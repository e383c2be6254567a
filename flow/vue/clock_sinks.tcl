# Far clock sinks
#
# The tree builder's sink clusters leave a few registers and clock gates far
# from the buffer that drives them: on the routed top of trial F, 19 clock
# pins stood 52 to 156 um from their driver (u_crossbar.credit_available[3]
# 142 um, u_link4/bank_req_valid 151 um, u_link7's drain gate 156 um), and
# their clock slew at TT reached 158 to 173 ps against the 60 ps limit. Each
# sink more than 40 um from its driver, or with over 60 ps of slew at SS by
# the placement's estimate (u_link5/bank_req_valid, 38 um from a heavily
# loaded driver, read 73 ps at TT), moves to the nearest clock net whose
# driver stands within 40 um of it, behind the same clock gate, and whose
# driver's output is no more than 5 ps later than the sink's own arrival at
# SS, and no more than 20 ps earlier, or down to 30 ps before the registers'
# mean for a late sink (u_link4/bank_req_valid came 80 ps after the mean at
# the end of its 151 um wire). Only leaf nets qualify: a sink on a net inside
# the tree made the skew trim delay the branches below it (80 ps late on
# u_link5's request registers). A register with no such net gets a repeater
# of its own beside it, so that the long wire ends on the repeater's input;
# a clock gate with none stays. The
# skew trim after this balances what moved.

# Clock and arrival at SS of a clock pin, or nothing where no clock arrives
proc vue_sink_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    return {}
  }
  set clock [lindex [dict keys $times] 0]
  return [list $clock [dict get $times $clock slow]]
}

proc vue_clock_sinks {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 40]
  set slew_limit 60
  set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  # Clock buffers, their places and output arrivals at SS
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} continue
    # Only leaf nets, which drive no buffer: a sink on a net inside the tree
    # would make the skew trim delay every branch below that net.
    set leaf 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_clock_buffer [$load getInst]]} {
        set leaf 0
      }
    }
    if {!$leaf} continue
    set arrival [vue_sink_arrival [$inst getName]/[[$driver getMTerm] getName]]
    if {![llength $arrival]} continue
    lappend drivers [list $net [$inst getLocation] {*}$arrival [branch_gate $net]]
  }

  # Registers' mean arrival at SS. A late sink may move to any net down to
  # 30 ps before the mean, an early one (a clock gate's) only by 20 ps.
  set register_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend register_arrivals [dict get $corners slow]
  }
  set floor [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - 30e-12}]

  set moved 0
  set repeated 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set slew [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]] slew_max]
      if {abs($x - $dx) + abs($y - $dy) <= $limit && $slew <= $slew_limit} continue
      set sink [vue_sink_arrival [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]]
      if {![llength $sink]} continue
      lassign $sink clock arrival
      set gate [branch_gate $net]
      set best ""
      set best_distance $limit
      foreach entry $drivers {
        lassign $entry candidate location candidate_clock candidate_arrival candidate_gate
        if {$candidate eq $net || $candidate_gate ne $gate || $candidate_clock ne $clock} continue
        if {$candidate_arrival < min($arrival - 20e-12, $floor) || $candidate_arrival > $arrival + 5e-12} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      # A clock gate with no such net stays where it is: a repeater put
      # u_link1's drain gate 20 ps later, and the registers behind it 56 ps
      # after the mean, over the 44.45 ps port skew limit, with hold misses
      # into their scan inputs. On trial F the gates' own pins, 52 to 82 um
      # from their drivers, read 64 to 81 ps at TT by the flow's extraction
      # and were not among sign-off's 12 pins over.
      set is_gate [string match ICG* [[$inst getMaster] getName]]
      if {$best eq "" && $is_gate} continue
      $pin disconnect
      if {$best ne ""} {
        $pin connect $best
        incr moved
      } else {
        set name vue_sink_repeater_$index
        incr index
        set buffer [odb::dbInst_create $block $repeater $name]
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType CLOCK
        $pin connect $out
        foreach buffer_pin [$buffer getITerms] {
          if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $net
          } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $out
          }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr repeated
      }
    }
  }
  utl::info FLW 980 "Far clock sinks: $moved moved to a nearer clock net, $repeated given a repeater."
}
