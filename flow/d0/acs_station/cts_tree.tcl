# =============================================================================
# cts_tree.tcl
# SRAM clocks off the new gated branches, and enable slack
# =============================================================================

# Each SRAM's clock buffer hangs above the leaf buffer of the nearest
# register on the SRAM's own clock net. At D0 that register can lie below
# one of the new gates, which would gate the SRAM's clock (the first D0
# build clocked two shadows from the table read-data gate). Such a buffer is
# driven again from above the leaf buffer of the nearest register that no
# gate separates from the SRAM's clock net, on a branch that drives no
# other SRAM's buffer (two more buffers on one branch slowed its edge to
# 126 ps at SS).

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Register clock pins below a net through buffers only
proc ungated_leaf_pins {net} {
  set pins {}
  foreach iterm [leaf_clock_pins $net] {
    set below [$iterm getNet]
    set gated 0
    while {$below ne "NULL" && $below ne $net} {
      set driver [driver_of $below]
      if {$driver eq "" || [is_clock_gate [$driver getInst]]} {
        set gated 1
        break
      }
      set below [[[$driver getInst] findITerm A] getNet]
    }
    if {!$gated && $below eq $net} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Whether a net lies below a gate on the way up to the given root net
proc gated_from {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Nets that already drive an SRAM clock buffer, which take no second one
set sram_branches [dict create]
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  set buffer [[block] findInst "[string map {. _} [[$iterm getInst] getName]]_clock_buffer"]
  if {$buffer ne "NULL"} {
    dict set sram_branches [[[$buffer findITerm A] getNet] getName] 1
  }
}

set sram_report {}
foreach entry $sram_clocks {
  lassign $entry iterm root_net
  set inst [$iterm getInst]
  set buffer [[block] findInst "[string map {. _} [$inst getName]]_clock_buffer"]
  if {$buffer eq "NULL"} {
    error "d0: no clock buffer for [$inst getName]"
  }
  set input [$buffer findITerm A]
  if {![gated_from [$input getNet] $root_net]} {
    lappend sram_report [format "%-28s %-8s %s" [$inst getName] kept [[$input getNet] getName]]
    continue
  }
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf_term [ungated_leaf_pins $root_net] {
    set leaf_branch [[[[driver_of [$leaf_term getNet]] getInst] findITerm A] getNet]
    if {[dict exists $sram_branches [$leaf_branch getName]]} {
      continue
    }
    lassign [[$leaf_term getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$leaf_term getNet]
    }
  }
  if {$best eq ""} {
    error "d0: no ungated register leaf for [$inst getName]"
  }
  set branch [[[[driver_of $best] getInst] findITerm A] getNet]
  $input disconnect
  $input connect $branch
  dict set sram_branches [$branch getName] 1
  lappend sram_report [format "%-28s %-8s %s" [$inst getName] moved [$branch getName]]
}
estimate_parasitics -placement

set report [open [stage_report cts sram_clocks.rpt] w]
puts $report "SRAM clock buffers and the net that drives each"
puts $report [join $sram_report \n]
close $report

source flow/d0/gates.tcl
write_gate_enables [stage_report cts gate_enables.rpt] \
  "Gate enables after the tree, propagated clocks, estimated wires, before repair"
