# =============================================================================
# cts_reference.tcl
# Clock reference buffers of the speed grade g1125, on a measured condition
# =============================================================================

# Sourced by the top's tree stage in place of the A0 rule, with the gap read
# before any reference buffer (gaps_before) and the trunk nets at hand. The
# gap on estimated wires is corrected by the measured offset to extraction,
# and one more level of buffers goes in ahead of the top's registers and
# SRAMs while the corrected gap leaves them more than reference_threshold
# ahead of the partitions' registers at every corner.

proc corrected_gaps {gaps} {
  set corrected {}
  dict for {corner values} $gaps {
    lassign $values own partition
    dict set corrected $corner [expr {$partition - $own + [dict get $::reference_offset $corner]}]
  }
  return $corrected
}

proc reference_rows {level gaps} {
  set rows {}
  set corrected [corrected_gaps $gaps]
  dict for {corner values} $gaps {
    lassign $values own partition
    lappend rows [format "%-6s %-8s %12.1f %16.1f %8.1f %8.1f %10.1f" $level $corner $own $partition \
      [expr {$partition - $own}] [dict get $::reference_offset $corner] [dict get $corrected $corner]]
  }
  return $rows
}

set gaps $gaps_before
set reference_rows [reference_rows 0 $gaps]
set reference_levels 0
while {$reference_levels < $reference_max_levels} {
  set ahead 1
  dict for {corner gap} [corrected_gaps $gaps] {
    if {$gap <= $reference_threshold} {
      set ahead 0
    }
  }
  if {!$ahead} {
    break
  }
  incr reference_levels
  insert_reference_buffers $trunk_nets $partition_clock_pins \
    [expr {$reference_levels == 1 ? "_own" : "_own$reference_levels"}]
  read_constraints
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  set gaps [reference_gaps]
  lappend reference_rows {*}[reference_rows $reference_levels $gaps]
}

set report [open [stage_report cts clock_reference_condition.rpt] w]
puts $report [format "%-6s %-8s %12s %16s %8s %8s %10s" levels corner own_mean_ps partition_mean_ps gap_ps offset_ps corrected]
puts $report [join $reference_rows \n]
puts $report "threshold $reference_threshold ps at every corner: $reference_levels levels of reference buffers"
close $report
puts "cts: $reference_levels levels of reference buffers"
