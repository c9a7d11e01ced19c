# =============================================================================
# c0.tcl
# Patch, clock, scan and spare steps of C0
# =============================================================================

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Moves one pin to another net. Frozen registers and clock nets are released
# for the move alone and frozen again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# A logic cell is dead when none of its outputs reaches a load. Registers,
# clock gates, macros, physical cells and frozen cells are never taken.
proc dead_cells {} {
  set dead {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [is_clock_gate $master] ||
        [is_filler $master] || [$master getName] eq $::tap_master || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [net_has_loads $net]} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead $inst
    }
  }
  return $dead
}

# Removes the cells that the patch left without loads, cone by cone, and
# returns their names. Cells that were already dead in the start database
# are kept.
proc remove_dead_gates {dead_before} {
  set removed {}
  while 1 {
    set found {}
    foreach inst [dead_cells] {
      if {[$inst getName] ni $dead_before} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $removed
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

proc unplaced {inst} {
  return [expr {[$inst getPlacementStatus] in {NONE UNPLACED}}]
}

# Puts each new cell at the mean of the pins that its outputs drive, so that
# a patch cone sits next to the register or macro pin that it feeds and only
# its inputs, which start at registers, travel. A cell that drives only new
# cells waits for them, and one that drives nothing placed takes the mean of
# all its pins. Legalization then takes each to free space nearby.
proc place_new_cells {insts} {
  set core [[block] getCoreArea]
  set pending $insts
  for {set pass 0} {$pass < 64 && [llength $pending] > 0} {incr pass} {
    set waiting {}
    foreach inst $pending {
      set points [connected_points $inst 1]
      if {[llength $points] == 0} {
        lappend waiting $inst
        continue
      }
      place_at_mean $inst $points $core
    }
    if {[llength $waiting] == [llength $pending]} {
      break
    }
    set pending $waiting
  }
  set unplaced 0
  foreach inst $pending {
    set points [connected_points $inst 0]
    if {[llength $points] == 0} {
      set points [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
      incr unplaced
    }
    place_at_mean $inst $points $core
  }
  return $unplaced
}

# Places of the placed pins that share a net with the cell: those of its
# loads only, or of every pin.
proc connected_points {inst loads_only} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$loads_only && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [unplaced $peer]} {
        continue
      }
      if {$loads_only && ![$other isInputSignal]} {
        continue
      }
      lappend points {*}[pin_location $other]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return $points
}

proc place_at_mean {inst points core} {
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  set x [expr {round($sum_x / double($count))}]
  set y [expr {round($sum_y / double($count))}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

# Leaf nets of one clock: the nets that drive register clock pins below a
# clock gate's output, or below the clock port without a clock gate between.
# Each leaf comes with the place of its driver.
proc clock_leaves {source} {
  if {$source eq "clk"} {
    set start [[[block] findBTerm clk] getNet]
  } else {
    set gate [[block] findInst $source]
    if {$gate eq "NULL"} {
      error "c0: clock gate $source is not in the database"
    }
    set start [[$gate findITerm GCLK] getNet]
  }
  set leaves {}
  set pending [list $start]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
        continue
      }
      if {[$master isBlock] || [is_clock_gate $master] || [is_register $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      set driver ""
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
      if {$driver ne ""} {
        lappend leaves [list $net {*}[pin_location $driver] $sinks]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "c0: no register leaf below $source"
  }
  return $leaves
}

# Joins a register's clock pin to the nearest leaf of the clock that its RTL
# clock names, never merely the nearest leaf. A leaf takes a new sink only
# while its sinks stay within the largest leaf of that clock in the start
# database, so that no leaf's slew and delay grow past the tree's own; when
# no leaf has room, the nearest one takes it. A new register is then put
# next to the leaf's driver, so that the leaf's wire stays short; its data
# pins start and end at registers and have the cycle to travel.
proc join_clock_leaf {inst source move} {
  set clock_pin [$inst findITerm CLK]
  lassign [pin_location $clock_pin] x y
  set leaves [clock_leaves $source]
  if {![info exists ::leaf_limit($source)]} {
    set ::leaf_limit($source) [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 3}]]
  }
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y sinks
    lappend ranked [list $net [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $sinks $leaf_x $leaf_y]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set best [lindex $ranked 0]
  foreach candidate $ranked {
    if {[lindex $candidate 2] < $::leaf_limit($source)} {
      set best $candidate
      break
    }
  }
  lassign $best net distance sinks leaf_x leaf_y
  reconnect $clock_pin $net
  if {$move} {
    $inst setLocation $leaf_x $leaf_y
    $inst setPlacementStatus PLACED
  }
  return [list [$net getName] [microns $distance]]
}

# -----------------------------------------------------------------------------
# Useful skew
# -----------------------------------------------------------------------------

# Patterns match the plain names, without the escapes of the database.
proc registers_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $plain] && [is_register [$inst getMaster]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "c0: no register matches $pattern"
  }
  return $found
}

proc leaf_driver {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "c0: leaf of [$inst getName] has no driver"
  }
  set buffer [$driver getInst]
  if {[is_clock_gate [$buffer getMaster]]} {
    error "c0: [$inst getName] hangs on a clock gate"
  }
  return $buffer
}

# Gives a register a clock buffer of its own, driven from the net above
# the levels of buffers over its leaf and placed beside the highest of them,
# so that it is clocked earlier. The net above takes one pin and next to no
# wire.
proc split_leaf {inst master_name levels} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "c0: no master $master_name"
  }
  set above [leaf_driver $inst]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [[[$above findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "c0: no clock buffer $level levels above the leaf of [$inst getName]"
    }
    set above [$driver getInst]
  }
  set parent [[$above findITerm A] getNet]
  set name "c0_clock_split_[incr ::clock_split_count]"
  set buffer [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] ${name}_clock]
  $output setSigType CLOCK
  set held [$parent isDoNotTouch]
  $parent setDoNotTouch 0
  [$buffer findITerm A] connect $parent
  $parent setDoNotTouch $held
  [$buffer findITerm Y] connect $output
  lassign [$above getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  reconnect [$inst findITerm CLK] $output
  $output setDoNotTouch 1
  return "[$inst getName] [$parent getName] ($levels levels up) -> $name $master_name"
}

# Holds the nets from an input port to the registers that it feeds, so that
# no repair pads or resizes the path. Returns the nets held.
proc hold_input_paths {pattern} {
  set held {}
  foreach bterm [[block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [$net getName] in $held} {
        continue
      }
      $net setDoNotTouch 1
      lappend held [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register [$inst getMaster]]} {
          continue
        }
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $held] == 0} {
    error "c0: no input port matches $pattern"
  }
  return $held
}

# Gives each patch cell on a path under the threshold its SLVT twin of the
# same footprint. Returns one line a swapped cell.
proc speed_up_patch_cells {pattern threshold_ps} {
  set lines {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match $pattern $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
      continue
    }
    set twin ${stem}SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set paths [find_timing_paths -through $pin -path_delay max]
      foreach path $paths {
        set slack [expr {[get_property $path slack] * 1.0}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne "" && $worst < $threshold_ps} {
      replace_cell $name $twin
      lappend lines [format "%s %s %s %.1f" $name $master $twin $worst]
    }
  }
  return $lines
}

# Worst setup slack at the drivers of a cell's input nets, in ps. A driver
# without a timed path counts as no limit.
proc input_driver_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$driver getName /]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Puts buffers of its own between a register's leaf and its clock pin, so
# that it captures later. The buffers stand next to the register and are
# frozen like the tree.
proc delay_clock {inst master_name count} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "c0: no master $master_name"
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "c0_clock_delay_[incr ::clock_delay_count]"
    set buffer [odb::dbInst_create [block] $master $name]
    set output [odb::dbNet_create [block] ${name}_clock]
    $output setSigType CLOCK
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch $held
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $output setDoNotTouch 1
    set net $output
  }
  reconnect $clock_pin $net
  return "[$inst getName] $count x $master_name"
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Each new scan flop goes into the chain ahead of its nearest stitched flop:
# it takes that flop's scan input, scan enable net and clock edge, and feeds
# it in turn.
proc stitch_new_flop {flop new_names} {
  lassign [pin_location [$flop findITerm CLK]] x y
  set best ""
  set best_distance 0
  foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [$inst getName] in $new_names} {
      continue
    }
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] eq "NULL"} {
      continue
    }
    lassign [pin_location $scan_in] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "c0: no stitched flop for [$flop getName]"
  }
  set next_in [$best findITerm SI]
  set chain_net [$next_in getNet]
  set enable_net [[$best findITerm SE] getNet]
  reconnect [$flop findITerm SI] $chain_net
  reconnect [$flop findITerm SE] $enable_net
  set output [$flop findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create [block] "c0_scan_[$flop getName]"]
    $output connect $output_net
  }
  reconnect $next_in $output_net
  return [$best getName]
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_filler $master] && [$master getName] ne $::tap_master &&
                ![string match spare_* [$inst getName]]}]
}

# Spreads count spare cells over square bins in proportion to the logic cells
# that each bin holds, by largest remainder, cycling through the kinds. Each
# bin's spares are tied to one tie-low cell of their own, and every spare is
# placed at its bin's centre for legalization. Returns the new cells.
proc place_spares {count kinds bin_um tie_master} {
  set core [[block] getCoreArea]
  set bin [dbu $bin_um]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set rows    [expr {int(ceil(double([$core dy]) / $bin))}]
  set logic [dict create]
  set total 0
  foreach inst [[block] getInsts] {
    if {![is_logic_cell $inst] || [unplaced $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $bin)}]
    set row    [expr {min($rows - 1, ($y - [$core yMin]) / $bin)}]
    dict incr logic "$column $row"
    incr total
  }

  # Largest remainder, bins in a fixed order
  set shares {}
  set given 0
  foreach key [lsort -dictionary [dict keys $logic]] {
    set exact [expr {double($count) * [dict get $logic $key] / $total}]
    set whole [expr {int(floor($exact))}]
    lappend shares [list $key $whole [expr {$exact - $whole}]]
    incr given $whole
  }
  set by_remainder [lsort -real -decreasing -index 2 $shares]
  set extra [dict create]
  foreach share [lrange $by_remainder 0 [expr {$count - $given - 1}]] {
    dict set extra [lindex $share 0] 1
  }

  set created {}
  set index 0
  set tie_index 0
  set kind_index 0
  foreach share $shares {
    lassign $share key whole
    set number [expr {$whole + ([dict exists $extra $key] ? 1 : 0)}]
    if {$number == 0} {
      continue
    }
    lassign $key column row
    set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    set x [expr {min($x, [$core xMax] - [dbu 2.0])}]
    set y [expr {min($y, [$core yMax] - [dbu 1.0])}]

    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $tie_master] [format "spare_tie_%03d" $tie_index]]
    incr tie_index
    set tie_net [odb::dbNet_create [block] "[$tie getName]_low"]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $tie_net
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend created $tie

    for {set spare 0} {$spare < $number} {incr spare} {
      set pair [expr {2 * ($kind_index % ([llength $kinds] / 2))}]
      lassign [lrange $kinds $pair [expr {$pair + 1}]] kind master_name
      incr kind_index
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] [format "spare_%s_%03d" $kind $index]]
      incr index
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend created $inst
    }
  }
  return $created
}

# Writes the chain order and chain report of the placement again with each
# new flop ahead of the flop that it feeds.
proc update_scan_reports {order_in report_in order_out report_out joins} {
  set chains [dict create]
  foreach line [read_lines $order_in] {
    set fields [split $line " "]
    dict lappend chains [lindex $fields 0] [lindex $fields 2]
  }
  foreach {flop ahead_of} $joins {
    set placed 0
    dict for {chain members} $chains {
      set position [lsearch -exact $members $ahead_of]
      if {$position >= 0} {
        dict set chains $chain [linsert $members $position $flop]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "c0: $ahead_of is in no chain of $order_in"
    }
  }
  set lines {}
  dict for {chain members} $chains {
    set position 0
    foreach member $members {
      lappend lines "$chain $position $member"
      incr position
    }
  }
  write_lines $order_out $lines

  set lines {}
  foreach line [read_lines $report_in] {
    if {[regexp {^(\d+)(\s+)(\S+ \S+)(\s+)(\d+)(\s+)(\S+)$} $line -> chain gap1 domain gap2 flops gap3 first]} {
      set members [dict get $chains $chain]
      set line [format "%-4s %-25s %10d %s" $chain $domain [llength $members] [lindex $members 0]]
    }
    lappend lines $line
  }
  write_lines $report_out $lines
}
