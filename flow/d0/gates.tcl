# =============================================================================
# gates.tcl
# Clock-gate leads at placement and enable slack
# =============================================================================

# Leaf gates: every clock gate but a partition's root gate, whose lead the
# whole tree shares.
proc leaf_gate_clock_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_root_gate* [$inst getName]]} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    }
  }
  return $pins
}

# With ideal clocks a gate's clock pin would arrive with its registers'. Its
# lead over them, the delay of the branch that it drives, is modelled as an
# earlier clock at the pin, so that placement and repair see the enable's
# real time. The pins that the gate drives are set back to the ideal
# arrival, since a latency set on the gate's pin also reaches them.
proc model_gate_leads {lead_ps} {
  set pins [leaf_gate_clock_pins]
  if {![llength $pins]} {
    error "d0: no leaf clock gates found"
  }
  set_clock_latency -[expr {$lead_ps}] $pins
  set below {}
  foreach pin $pins {
    set gate [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend below [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_clock_latency 0 $below
  puts "d0: [llength $pins] leaf gates modelled $lead_ps ps ahead of their [llength $below] clock pins"
}

# Worst setup slack at each gate's enable, written as one row a gate
proc write_gate_enables {file_name title} {
  set report [open $file_name w]
  puts $report $title
  puts $report [format "%-48s %10s" gate slack_ps]
  set worst 1e9
  foreach inst [lsort -dictionary [lmap inst [[block] getInsts] {
      expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
    set pin [get_pins [string map {[ \\[ ] \\]} $inst]/ENA]
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $report [format "%-48s %10s" $inst untimed]
      continue
    }
    set slack [expr {1e12 * [[lindex $paths 0] slack]}]
    set worst [expr {min($worst, $slack)}]
    puts $report [format "%-48s %10.1f" $inst $slack]
  }
  puts $report [format "%-48s %10.1f" worst $worst]
  close $report
}
