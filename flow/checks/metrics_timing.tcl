# =============================================================================
# metrics_timing.tcl
# Parasitic coverage and clock arrival spread
# =============================================================================

# Driver pins and input ports that load a net but have no parasitics. The
# timer also lists outputs that drive nothing, and those are left out.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 0} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  return $missing
}

proc parasitics_verdict {files} {
  set missing [unannotated_drivers]
  set figure "[llength $missing] loaded drivers without parasitics after [join $files {, }]"
  if {[llength $missing] > 0} {
    append figure ", such as [join [lrange $missing 0 4] {, }]"
  }
  verdict parasitics [expr {[llength $missing] == 0}] $figure 0
}

# Early and late arrival of the active edge at the clock pin of every
# register and SRAM of a clock, as {pin early late}.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach {option edge} {-rise_clock rise -fall_clock fall} {
    foreach pin [all_registers $option [get_clocks $clock] -clock_pins] {
      lappend arrivals [list [get_full_name $pin] \
        [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]]
    }
  }
  return $arrivals
}

# Spread of the arrivals whose pin matches a pattern, taken separately for
# the early and the late arrivals so that the derates do not count as skew.
# Returns {sinks spread earliest_pin latest_pin unclocked}.
proc arrival_spread {arrivals {pattern *}} {
  set sinks 0
  set unclocked 0
  set spread 0.0
  set first ""
  set last ""
  foreach side {1 2} {
    set low Inf
    set high -Inf
    foreach arrival $arrivals {
      set pin [lindex $arrival 0]
      if {![string match $pattern $pin]} {
        continue
      }
      set time [lindex $arrival $side]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        if {$side == 1} {
          incr unclocked
        }
        continue
      }
      if {$side == 1} {
        incr sinks
      }
      if {$time < $low} {
        set low $time
        set low_pin $pin
      }
      if {$time > $high} {
        set high $time
        set high_pin $pin
      }
    }
    if {$high >= $low && $high - $low >= $spread} {
      set spread [expr {$high - $low}]
      set first $low_pin
      set last $high_pin
    }
  }
  return [list $sinks $spread $first $last $unclocked]
}

proc skew_verdict {name arrivals pattern limit report} {
  lassign [arrival_spread $arrivals $pattern] sinks spread first last unclocked
  puts $report [format "%-22s %7d %9.1f  %s  %s" $name $sinks $spread $first $last]
  set figure [format "%.1f ps over %d clock pins" $spread $sinks]
  if {$unclocked > 0} {
    append figure ", $unclocked without a clock arrival"
  }
  verdict $name [expr {$sinks > 0 && $unclocked == 0 && $spread <= $limit}] $figure \
    [format "%.0f ps" $limit]
}
