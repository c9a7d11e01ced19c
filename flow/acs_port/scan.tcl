# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# =============================================================================

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# =============================================================================
# Swap
# =============================================================================

# Replaces every plain flop by the mux-D scan flop of the same drive. The
# scan flop has extra pins, so the instance is made again under its own name
# with its connections, and SE joins scan_enable. SI stays open until the
# chains are stitched.
proc swap_scan_flops {swap} {
  set scan_enable [port_net scan_enable]
  set swapped 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap $master_name]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_master [[ord::get_db] findMaster [dict get $swap $master_name]]
    set scan_flop [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan swap: $swapped flops"
}

# =============================================================================
# Stitch
# =============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to its
# source, so that no chain mixes clock domains or edges.
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] [expr {$inverted ? {fall} : {rise}}]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      set inverted [expr {!$inverted}]
      set net [pin_net $inst A]
    } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
      set net [pin_net $inst A]
    } elseif {[string match ICG* $master_name]} {
      set net [pin_net $inst CLK]
    } else {
      return "$master_name [$net getName]"
    }
  }
  return "deep [$net getName]"
}

proc compare_x {first second} {
  expr {[lindex $first 1] < [lindex $second 1] ? -1 : ([lindex $first 1] > [lindex $second 1] ? 1 : 0)}
}

proc compare_y {first second} {
  expr {[lindex $first 2] < [lindex $second 2] ? -1 : ([lindex $first 2] > [lindex $second 2] ? 1 : 0)}
}

# Orders one column of flops as a loop that starts and ends at the north
# edge: down the west half, up the east half.
proc column_order {flops} {
  set by_x [lsort -command compare_x $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -decreasing -command compare_y [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -increasing -command compare_y [lrange $by_x $half end]]
  return [lmap entry [concat $down $up] {lindex $entry 0}]
}

# Orders a column as above, one clock branch after another, so that a scan
# input is mostly fed from a flop on the same branch. Neighbours on different
# gated branches differ by about 20 ps at FF, and each such link would need
# a hold buffer.
proc branch_order {flops} {
  set branches {}
  foreach entry $flops {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend branches [$net getName] $entry
  }
  set ranked {}
  dict for {name members} $branches {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend ranked [list $name [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach branch [lsort -real -index 1 $ranked] {
    lappend order {*}[column_order [dict get $branches [lindex $branch 0]]]
  }
  return $order
}

proc stitch_scan_chains {scan_masters chain_count buffer_master order_file} {
  set domains {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_domain [$inst findITerm CLK]] [list $inst $x $y]
  }

  # Chains are shared out over the domains by flop count.
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  if {[dict size $domains] > $chain_count} {
    error "scan: [dict size $domains] clock domains for $chain_count chains"
  }
  set plan {}
  set left $chain_count
  set remaining $total
  dict for {domain flops} $domains {
    set share [expr {max(1, round(double([llength $flops]) * $left / $remaining))}]
    set share [expr {min($share, $left - ([dict size $domains] - [dict size $plan] - 1))}]
    dict set plan $domain $share
    incr left -$share
    incr remaining -[llength $flops]
  }

  set root_gate [[block] findInst u_clocking.u_root_gate.u_icg]
  set root_branch [[$root_gate findITerm GCLK] getNet]

  set buffer [[ord::get_db] findMaster $buffer_master]
  set chain 0
  set report {}
  set order [open $order_file w]
  dict for {domain flops} $domains {
    set columns [dict get $plan $domain]
    set by_x [lsort -command compare_x $flops]
    set size [expr {int(ceil(double([llength $by_x]) / $columns))}]
    for {set column 0} {$column < $columns} {incr column} {
      set members [branch_order [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]

      # A chain never ends on the first stage of a synchronizer.
      if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
      }

      # A chain ends on a flop of the root gate's own branch, which the tree
      # clocks ahead of the branches behind further gates, so that its scan
      # output leaves early enough for the top's long wire to the north pins.
      # A chain that ended behind the TD gate missed the top's output budget.
      set end_flop ""
      foreach flop [lreverse $members] {
        if {[[$flop findITerm CLK] getNet] eq $root_branch} {
          set end_flop $flop
          break
        }
      }
      if {$end_flop ne "" && $end_flop ne [lindex $members end]} {
        set members [concat [lsearch -all -inline -not -exact $members $end_flop] [list $end_flop]]
      }

      set previous [port_net "scan_in\[$chain\]"]
      set position 0
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $flop QN]
        puts $order "$chain $position [$flop getName]"
        incr position
      }

      # The scan output gets its own buffer from the last flop. The driver
      # that synthesis tied to the port is removed below.
      set bterm [[block] findBTerm "scan_out\[$chain\]"]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
      }
      set out_net [odb::dbNet_create [block] "scan_out_net_$chain"]
      $bterm connect $out_net
      set last [lindex $members end]
      set driver [odb::dbInst_create [block] $buffer "scan_out_buffer_$chain"]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $out_net
      lassign [$last getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED

      lappend report [format "%-4d %-28s %6d %s" $chain $domain [llength $members] [[lindex $members 0] getName]]
      incr chain
    }
  }
  close $order
  remove_dead_drivers
  return $report
}

# Removes tie cells and buffers that no longer drive anything.
proc remove_dead_drivers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[block] getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master_name]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
