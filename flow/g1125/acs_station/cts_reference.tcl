# =============================================================================
# cts_reference.tcl
# Clock reference buffer of the speed grade g1125, on a measured condition
# =============================================================================

# Sourced by the top's tree stage in place of the A0 rule, with the gap read
# before any reference buffer (gaps_before) and the trunk nets at hand.

set reference_rows {}
set reference_insert 1
dict for {corner values} $gaps_before {
  lassign $values own partition
  set offset [dict get $reference_offset $corner]
  set corrected [expr {$partition - $own + $offset}]
  lappend reference_rows [format "%-8s %12.1f %16.1f %8.1f %8.1f %10.1f" \
    $corner $own $partition [expr {$partition - $own}] $offset $corrected]
  if {$corrected <= $reference_threshold} {
    set reference_insert 0
  }
}

set report [open [stage_report cts clock_reference_condition.rpt] w]
puts $report [format "%-8s %12s %16s %8s %8s %10s" corner own_mean_ps partition_mean_ps gap_ps offset_ps corrected]
puts $report [join $reference_rows \n]
puts $report "threshold $reference_threshold ps at every corner: [expr {$reference_insert ? {buffers inserted} : {no buffer}}]"
close $report

if {$reference_insert} {
  insert_reference_buffers $trunk_nets $partition_clock_pins
} else {
  puts "cts: the measured gap does not call for the reference buffers"
}
