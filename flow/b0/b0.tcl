# =============================================================================
# b0.tcl
# Frozen objects, miss classes and round files of B0
# =============================================================================

# -----------------------------------------------------------------------------
# Frozen objects
# -----------------------------------------------------------------------------

proc is_register {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Cells and nets of every clock tree, from each clock's source port down to
# the register and macro clock pins.
proc clock_network {} {
  set cells [dict create]
  set nets  [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list [dict values $cells] [dict values $nets]]
}

# Name, master and place of every clock tree cell, and the sinks of every
# clock net, to prove after the repair that the tree is unchanged.
proc clock_tree_snapshot {} {
  lassign [clock_network] cells nets
  set lines {}
  foreach inst $cells {
    lappend lines "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach net $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend lines "net [$net getName] [lsort $sinks]"
  }
  return [lsort $lines]
}

# The frozen cells are also locked in place until the placement after the
# repair, because the repair's own placement of a new buffer can push a
# neighbour aside, a clock gate among them. ::frozen_status keeps their
# placement status for restore_status.
proc freeze_clock_tree_and_registers {} {
  lassign [clock_network] cells nets
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set frozen [llength $cells]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [is_clock_gate $master]} {
      lappend cells $inst
      incr frozen
    }
  }
  set ::frozen_status {}
  foreach inst $cells {
    $inst setDoNotTouch 1
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
      lappend ::frozen_status $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $frozen
}

# -----------------------------------------------------------------------------
# Miss classes
# -----------------------------------------------------------------------------

# Clock gates between a register's clock pin and its clock port. A register
# behind more gates than the level's least gated register is on a gated branch.
proc clock_gate_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      incr depth
      set input [$inst findITerm CLK]
    } else {
      set input "NULL"
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $depth
}

proc free_branch_depth {} {
  set least ""
  foreach inst [[block] getInsts] {
    if {![is_register [$inst getMaster]]} {
      continue
    }
    set depth [clock_gate_depth [$inst findITerm CLK]]
    if {$least eq "" || $depth < $least} {
      set least $depth
    }
  }
  return $least
}

proc hold_class {path_end free_depth} {
  set start [$path_end startpoint]
  set end   [$path_end endpoint]
  if {[$start is_top_level_port]} {
    return boundary_input
  }
  if {[$end is_top_level_port]} {
    return boundary_output
  }
  set inst [sta::sta_to_db_inst [$end instance]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [clock_gate_depth $clock_pin] > $free_depth} {
    return gated_branch
  }
  return free_branch
}

# Hold ends under the given slack and under zero, by class, at every
# loaded corner.
proc write_hold_classes {file_name slack_limit} {
  set free_depth [free_branch_depth]
  set report [open $file_name w]
  puts $report [format "%-8s %-16s %8s %8s %10s" corner class missed under_$slack_limit worst_ps]
  foreach corner [sta::corners] {
    set name [$corner name]
    set under  [dict create]
    set missed [dict create]
    set worst  [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner $name -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $slack_limit] {
      set class [hold_class $path_end $free_depth]
      set slack [expr {1e12 * [$path_end slack]}]
      dict incr under $class
      dict incr missed $class [expr {$slack < 0.0}]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
    if {[dict size $under] == 0} {
      puts $report [format "%-8s %-16s %8d %8d %10s" $name none 0 0 -]
    }
    foreach class [lsort [dict keys $under]] {
      puts $report [format "%-8s %-16s %8d %8d %10.1f" $name $class [dict get $missed $class] \
        [dict get $under $class] [dict get $worst $class]]
    }
  }
  close $report
}

# Transition misses by net: clock tree, long nets, high fanout, or a weak
# driver.
proc net_length {net} {
  set box ""
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set shape [$bterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {$box eq ""} {
    return 0.0
  }
  lassign $box x0 y0 x1 y1
  return [microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

# Clock nets keep the A0 tree, so their misses are listed and left alone.
proc write_transition_classes {file_name long_net_um} {
  lassign [clock_network] clock_cells clock_net_objects
  set clock_nets [lmap net $clock_net_objects {$net getName}]
  set listing [file rootname $file_name]_pins.rpt
  report_check_types -max_slew -violators > $listing
  set nets [dict create]
  set channel [open $listing r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] == 0} {
      close $channel
      error "b0: transition report names $pin_name, which the design lacks"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || $slack < [dict get $nets $net_name]} {
      dict set nets $net_name $slack
    }
  }
  close $channel

  set report [open $file_name w]
  puts $report [format "%-12s %8s %8s %10s  %s" class fanout length_um slack_ps net]
  foreach net_name [lsort [dict keys $nets]] {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
      close $report
      error "b0: net $net_name is not in the database"
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set length [net_length $net]
    if {$net_name in $clock_nets} {
      set class clock_tree
    } elseif {$length >= $long_net_um} {
      set class long_net
    } elseif {$fanout >= 16} {
      set class high_fanout
    } else {
      set class weak_driver
    }
    puts $report [format "%-12s %8d %8.1f %10.1f  %s" $class $fanout $length [dict get $nets $net_name] $net_name]
  }
  if {[dict size $nets] == 0} {
    puts $report "none"
  }
  close $report
}

# -----------------------------------------------------------------------------
# Placement status
# -----------------------------------------------------------------------------

# Locks every cell that the repair left in place with its own master, so
# that legalization moves only new and resized cells. Returns the statuses
# to restore.
proc lock_unchanged {snapshot} {
  set restore {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      set status [$inst getPlacementStatus]
      if {$status ne "LOCKED"} {
        lappend restore $inst $status
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $restore
}

proc restore_status {restore} {
  foreach {inst status} $restore {
    $inst setPlacementStatus $status
  }
}

# -----------------------------------------------------------------------------
# Files between the rounds
# -----------------------------------------------------------------------------

# Names hold brackets and backslashes, so lines are split on spaces and
# never read as Tcl lists.
proc write_lines {file_name lines} {
  set channel [open $file_name w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_lines {file_name} {
  set channel [open $file_name r]
  set text [read -nonewline $channel]
  close $channel
  if {$text eq ""} {
    return {}
  }
  return [split $text \n]
}

proc write_snapshot {file_name snapshot} {
  set lines {}
  dict for {name entry} $snapshot {
    lappend lines [join [concat [list $name] $entry] " "]
  }
  write_lines $file_name $lines
}

proc read_snapshot {file_name} {
  set snapshot [dict create]
  foreach line [read_lines $file_name] {
    set fields [split $line " "]
    dict set snapshot [lindex $fields 0] [lrange $fields 1 end]
  }
  return $snapshot
}

proc is_filler {master} {
  return [expr {[$master getName] in $::filler_cells}]
}

# Gives the strongest drive to the buffer of each signal net whose wire is at
# least min_um long and whose worst far-end transition in the flow reaches
# share times the limit, and returns how many it changed.
proc net_box_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set units [[ord::get_db] getDbuPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

proc strengthen_long_net_drivers {min_um share limit master_name} {
  set strong [[ord::get_db] findMaster $master_name]
  set strengthened 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    # A net that the repair made has no wires yet, so its pins' box stands
    # in for its length.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / 1000.0}]
    } else {
      set length [expr {[net_box_um $net]}]
    }
    if {$length < $min_um} {
      continue
    }
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst < $share * $limit || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]] || [$master getName] eq $master_name} {
      continue
    }
    $driver swapMaster $strong
    incr strengthened
  }
  return $strengthened
}
