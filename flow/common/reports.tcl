# =============================================================================
# reports.tcl
# Timing, threshold mix and utilization reports
# =============================================================================

# Counts standard cells by threshold voltage, taps and fill left out.
proc threshold_mix {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    switch -regexp -- [$master getName] {
      {_SL$} { dict incr counts SLVT }
      {_L$}  { dict incr counts LVT }
      {_R$}  { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  return $counts
}

proc core_utilization {} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  set cells 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $core_area $used $cells]
}

# Names a register or port by its bus, without bit, cell tag or pin.
proc timing_group {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

# Lists the failing setup ends by start and end bus, worst first, so that a
# miss reads as a pair of pipeline registers.
proc write_miss_summary {file_name} {
  set worst {}
  set count {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {1e12 * [$path_end slack]}]
    set key "[timing_group [get_full_name [$path_end startpoint]]] -> [timing_group [get_full_name [$path_end endpoint]]]"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
  }
  set rows {}
  dict for {key slack} $worst {
    lappend rows [list $slack [dict get $count $key] $key]
  }
  set report [open $file_name w]
  puts $report [format "%10s %6s  %s" worst_ps ends path]
  foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%10.1f %6d  %s" {*}$row]
  }
  close $report
}

proc write_placement_reports {stage} {
  write_miss_summary [stage_report $stage misses.rpt]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [stage_report $stage setup_paths.rpt]
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
    > [stage_report $stage setup_ends.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [stage_report $stage electrical.rpt]
  report_design_area > [stage_report $stage area.rpt]

  # The timer answers in seconds.
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set mix [threshold_mix]
  set standard [expr {[dict get $mix LVT] + [dict get $mix RVT] + [dict get $mix SLVT] + [dict get $mix other]}]
  lassign [core_utilization] core_area used cells

  set summary [open [stage_report $stage summary.rpt] w]
  puts $summary [format "%-24s %12s" "figure" "value"]
  puts $summary [format "%-24s %12.1f" "setup_wns_ps" [expr {min(0.0, $wns)}]]
  puts $summary [format "%-24s %12.1f" "setup_worst_slack_ps" $wns]
  puts $summary [format "%-24s %12.1f" "setup_tns_ps" $tns]
  puts $summary [format "%-24s %12d" "standard_cells" $standard]
  puts $summary [format "%-24s %12.1f" "cell_area_um2" $cells]
  puts $summary [format "%-24s %12.1f" "core_area_um2" $core_area]
  puts $summary [format "%-24s %12.1f" "utilization_pct" [expr {100.0 * $used / $core_area}]]
  foreach vt {LVT RVT SLVT} {
    puts $summary [format "%-24s %12d" "cells_$vt" [dict get $mix $vt]]
    puts $summary [format "%-24s %12.1f" "share_${vt}_pct" [expr {100.0 * [dict get $mix $vt] / max(1, $standard)}]]
  }
  close $summary
}

# Setup as sign-off sees it in each mode: the test inputs held by case
# analysis, and the shift mode at its own period. The flow itself leaves them
# free, so that shift paths also get hold repair.
proc write_mode_reports {stage} {
  set summary [open [stage_report $stage setup_modes.rpt] w]
  puts $summary [format "%-8s %12s %12s" mode wns_ps tns_ps]
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    puts $summary [format "%-8s %12.1f %12.1f" $mode $wns $tns]
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 \
      > [stage_report $stage setup_$mode.rpt]
  }
  close $summary
  unset ::env(SIGNOFF_MODE)
  read_sdc $::env(SDC_FILE)
}

# Hold at each loaded corner, with the worst ends and the hold buffers that
# repair added so far.
proc write_hold_reports {stage} {
  set summary [open [stage_report $stage hold.rpt] w]
  puts $summary [format "%-8s %12s %12s %8s" corner wns_ps tns_ps ends]
  foreach corner [sta::corners] {
    set name [$corner name]
    set ends [find_timing_paths -path_delay min -corner $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path_end $ends {
      set slack [expr {1e12 * [$path_end slack]}]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts $summary [format "%-8s %12.1f %12.1f %8d" $name $worst $total [llength $ends]]
    report_checks -path_delay min -corner $name -group_path_count 20 -format end -digits 1 \
      > [stage_report $stage hold_$name.rpt]
  }
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts $summary [format "hold_buffers %d area_um2 %.1f" $count $area]
  close $summary
}
