# =============================================================================
# cts_tree.tcl
# Balance of the record buffers' clock branch at the speed grade g1125
# =============================================================================

# The tree builder leaves the log's record-buffer registers at the late end
# of a 15-level branch. In A0 the beat registers were clocked 17 ps after
# the top's mean at FF (r16), and hold repair put 802 of the top's 998 hold
# buffers on log_data into them. Here each leaf buffer of those registers
# that is more than log_branch_late ps late at FF is driven from the input
# net of its parent clock buffer, one level higher, and the arrivals are
# read again, for at most log_branch_rounds rounds. The parent keeps its
# other loads, so no other register moves. A leaf never moves onto a clock
# gate's own output net: five leaves moved there hung 150 um of wire on an
# ICGx1, and sign-off read 381 ps at their inputs (r30).

# Mean FF arrival at the registers of each leaf buffer of the branch, and
# the top's mean, as {own_mean {leaf_name {mean count}} ...}.
proc log_branch_arrivals {} {
  set sinks [::clock_arrival::sinks clk]
  set fast [dict get $sinks [expr {[dict exists $sinks fast] ? "fast" : [lindex [dict keys $sinks] end]}]]
  set own [::clock_arrival::mean $fast]
  set leaves [dict create]
  dict for {pin time} $fast {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![string match $::log_branch_pattern [$inst getName]]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    set leaf [[$driver getInst] getName]
    dict lappend leaves $leaf $time
  }
  set rows {}
  dict for {leaf times} $leaves {
    lappend rows $leaf [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return [list $own $rows]
}

set log_branch_report {}
set moves {}
for {set round 1} {$round <= $log_branch_rounds} {incr round} {
  lassign [log_branch_arrivals] own leaves
  set moved 0
  foreach {leaf values} $leaves {
    lassign $values mean count
    set late [expr {$mean - $own}]
    lappend log_branch_report [format "%5d %-28s %6d %10.1f %10.1f" $round $leaf $count $mean $late]
    if {$late <= $log_branch_late} {
      continue
    }
    set inst [[block] findInst $leaf]
    set parent_net [[$inst findITerm A] getNet]
    set parent [driver_of $parent_net]
    if {$parent eq "" || ![string match clkbuf_* [[$parent getInst] getName]]} {
      continue
    }
    set higher_net [[[$parent getInst] findITerm A] getNet]
    set higher [driver_of $higher_net]
    if {$higher eq "" || ![string match clkbuf_* [[$higher getInst] getName]]} {
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $higher_net
    puts "cts: $leaf ([format %.1f $late] ps late at FF) driven from [$higher_net getName]"
    lappend moves $inst $parent_net
    incr moved
  }
  estimate_parasitics -placement

  # A leaf whose input transition the move lifts over log_branch_slew goes
  # back to its parent, since sign-off reads such clock wires slower.
  foreach {inst parent_net} $moves {
    set pin [get_pins -quiet [$inst getName]/A]
    if {$pin ne "" && [get_property $pin slew_max] > $log_branch_slew} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $parent_net
      puts "cts: [$inst getName] back on [$parent_net getName]"
      incr moved -1
    }
  }
  set moves {}
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}
lassign [log_branch_arrivals] own leaves
foreach {leaf values} $leaves {
  lassign $values mean count
  lappend log_branch_report [format "%5s %-28s %6d %10.1f %10.1f" after $leaf $count $mean [expr {$mean - $own}]]
}

set report [open [stage_report cts log_branch.rpt] w]
puts $report "Record-buffer clock branch at FF against the top's mean of [format %.1f $own] ps on estimated wires"
puts $report [format "%5s %-28s %6s %10s %10s" round leaf pins mean_ps late_ps]
puts $report [join $log_branch_report \n]
close $report
