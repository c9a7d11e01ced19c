# =============================================================================
# flat_timing.tcl
# Timing and skew of the whole station at one corner
# =============================================================================

source flow/common/settings.tcl
source flow/checks/metrics_verdict.tcl
source flow/checks/metrics_timing.tcl

set skew_limit           100.0
set partition_skew_limit 80.0
set partition_master     acs_port

set corner $::env(METRICS_CORNER)
set scope  "acs_station flat $corner"
set report_dir $::env(METRICS_REPORTS)
file mkdir $report_dir

# =============================================================================
# Netlists and parasitics
# =============================================================================

# The hierarchy is kept, because a partition's SPEF can only be read onto
# its own instance, and the partition's port nets join the top's there.
read_views $corner
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_STATION_NETLIST)
link_design -hier acs_station

# Linking gives each copy of the partition a module name of its own
# (acs_port_u_port1 and so on).
set partitions {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  if {[string match $partition_master* [get_property $cell ref_name]]} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]

read_spef $::env(FLAT_STATION_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PORT_SPEF)
}
puts "partitions: [join $partitions {, }]"

set ::clock_tree_built 1

# Mean clock arrival, the mean of early and late, at the top's own registers
# and SRAMs and at each partition's, with the gap that the top's clock
# reference step aims to close. Reported only; the skew limits judge.
proc write_reference_report {arrivals partitions file_name} {
  set sums [dict create own {0.0 0}]
  foreach partition $partitions {
    dict set sums $partition {0.0 0}
  }
  foreach arrival $arrivals {
    lassign $arrival pin early late
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6} {
      continue
    }
    set key own
    foreach partition $partitions {
      if {[string match $partition/* $pin]} {
        set key $partition
      }
    }
    lassign [dict get $sums $key] sum count
    dict set sums $key [list [expr {$sum + ($early + $late) / 2.0}] [incr count]]
  }
  set report [open $file_name w]
  puts $report [format "%-12s %7s %14s %12s" registers pins mean_ps own_minus_ps]
  lassign [dict get $sums own] own_sum own_count
  set own [expr {$own_count ? $own_sum / $own_count : 0.0}]
  dict for {key values} $sums {
    lassign $values sum count
    set mean [expr {$count ? $sum / $count : 0.0}]
    puts $report [format "%-12s %7d %14.1f %12.1f" $key $count $mean [expr {$own - $mean}]]
  }
  close $report
}

# =============================================================================
# Modes
# =============================================================================

set summary [open $report_dir/summary.rpt w]
puts $summary "Flat timing of acs_station at the $corner corner, partitions [join $partitions {, }]"
puts $summary [format "%-8s %-6s %12s %12s %10s" mode check wns_ps tns_ps failing]

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  if {$mode eq "func"} {
    parasitics_verdict [list $::env(FLAT_STATION_SPEF) "$::env(FLAT_PORT_SPEF) ([llength $partitions] times)"]
  }

  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/${check}_$mode.rpt
    report_checks -path_delay $delay -group_path_count 200 -format end -digits 1 \
      > $report_dir/${check}_${mode}_ends.rpt
    set wns [expr {1e12 * [sta::worst_slack_cmd $delay]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd $delay]}]
    set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts $summary [format "%-8s %-6s %12.1f %12.1f %10d" $mode $check $wns $tns $failing]
    verdict ${check}_$mode [expr {$wns >= 0.0}] \
      [format "worst slack %.1f ps, TNS %.1f ps, %d failing ends" $wns $tns $failing] \
      "0 ps"
  }

  # Skew across the hierarchy and within each placed partition
  if {$mode eq "func"} {
    set report [open $report_dir/skew.rpt w]
    puts $report "Clock arrival at the registers and SRAMs of the station, func mode, $corner corner"
    puts $report [format "%-22s %7s %9s  %s" target pins spread_ps "earliest and latest pin"]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set arrivals [clock_arrivals $clock]
      skew_verdict skew_$clock $arrivals * $skew_limit $report
      if {$clock eq "clk"} {
        foreach partition $partitions {
          skew_verdict skew_${clock}_$partition $arrivals $partition/* $partition_skew_limit $report
        }
      }
    }
    close $report
    write_reference_report [clock_arrivals clk] $partitions $report_dir/reference.rpt
  }
}
close $summary
unset ::env(SIGNOFF_MODE)

finish "flat timing $corner"
