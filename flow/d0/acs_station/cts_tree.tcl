# =============================================================================
# cts_tree.tcl
# Record buffers at the partitions' clock reference, and enable slack
# =============================================================================

# log_data leaves a partition about as fast as its own registers are
# clocked, so the record buffers' registers must be clocked ahead of the
# partitions' mean for hold to be met by the tree. The tree builder puts
# them at the late end of a long branch, and the gated header and second-
# beat registers a gate's delay later still (in the first D0 build 57 to
# 68 ps after the top's mean at FF, with 1,686 hold buffers on them). Each
# leaf driver of those registers whose registers are later than the target
# is therefore driven from the input net of its own driver, one level up,
# for at most record_rounds rounds. A leaf below a gate is never driven
# from above the gate: the gate's own clock pin moves instead, and with it
# every leaf below it. The driver moved keeps its other loads.

# Mean FF arrival at the record registers of each leaf driver, as
# {partition_mean {driver {mean count}} ...}
proc record_arrivals {} {
  set sinks [::clock_arrival::sinks clk]
  set fast [dict get $sinks [expr {[dict exists $sinks fast] ? "fast" : [lindex [dict keys $sinks] end]}]]
  set drivers [dict create]
  dict for {pin time} $fast {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match $::record_pattern [[$iterm getInst] getName]]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    dict lappend drivers [[$driver getInst] getName] $time
  }
  set rows {}
  dict for {name times} $drivers {
    lappend rows $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return $rows
}

# Input clock pin of a tree cell: a buffer's A or a gate's CLK
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

set partition_mean [lindex [dict get [reference_gaps] fast] 1]
set record_target [expr {$partition_mean - $record_lead_ps}]
set record_report {}
set gates_moved [dict create]
for {set round 1} {$round <= $record_rounds} {incr round} {
  set moved 0
  foreach {name values} [record_arrivals] {
    lassign $values mean count
    set late [expr {$mean - $record_target}]
    lappend record_report [format "%5d %-36s %6d %10.1f %10.1f" $round $name $count $mean $late]
    if {$late <= $record_tolerance_ps} {
      continue
    }
    # A leaf below a gate never passes it: the gate itself moves up
    set inst [[block] findInst $name]
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      continue
    }
    set parent [driver_of [$input getNet]]
    if {$parent ne "" && [string match ICG* [[[$parent getInst] getMaster] getName]]} {
      set name [[$parent getInst] getName]
      if {[dict exists $gates_moved $round $name]} {
        continue
      }
      dict set gates_moved $round $name 1
      set input [clock_input [$parent getInst]]
      set parent [driver_of [$input getNet]]
    }
    if {$parent eq "" || [string match ICG* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set higher [clock_input [$parent getInst]]
    if {$higher eq "NULL" || [$higher getNet] eq "NULL"} {
      continue
    }
    set higher_net [$higher getNet]
    $input disconnect
    $input connect $higher_net
    puts "d0: $name ([format %.1f $late] ps late at FF) driven from [$higher_net getName]"
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}
foreach {name values} [record_arrivals] {
  lassign $values mean count
  lappend record_report [format "%5s %-36s %6d %10.1f %10.1f" after $name $count $mean [expr {$mean - $record_target}]]
}

set report [open [stage_report cts record_branch.rpt] w]
puts $report [format "Record-buffer registers at FF against a target of %.1f ps, %.1f ps ahead of the partitions' mean, on estimated wires" \
  $record_target $record_lead_ps]
puts $report [format "%5s %-36s %6s %10s %10s" round driver pins mean_ps late_ps]
puts $report [join $record_report \n]
close $report

source flow/d0/gates.tcl
write_gate_enables [stage_report cts gate_enables.rpt] \
  "Gate enables after the tree, propagated clocks, estimated wires, before repair"
