# =============================================================================
# c1.tcl
# C1 top from the merged DEF: checks, extraction, reports
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/common/reports.tcl
source flow/b0/b0.tcl

# C1 keeps C0's figures, which are B0's, so the constraints are read at
# REVISION=B0.
if {![info exists ::env(REVISION)] || $::env(REVISION) ne "B0"} {
  error "c1: the stage needs the B0 figures (REVISION=B0)"
}

set stage_dir $build_dir/c1
set corners   {slow fast}

read_views $corners
read_def $::env(C1_DEF)
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Merged wiring
# =============================================================================

# The router's rule check runs on the window of the change, where the new
# branches meet the C0 wiring that the routing copy held.
lassign $::env(C1_WINDOW) x1 y1 x2 y2
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file [stage_report c1 drc.rpt]

save_stage c1
write_verilog $stage_dir/$design.v

# =============================================================================
# Timing and reports
# =============================================================================

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$design.spef
}
read_constraints
write_placement_reports c1
write_hold_reports c1
write_mode_reports c1

# Paths through every net that the change drew: setup at the slow corner,
# hold at the fast one, with the slew and load at each pin
set changed [read_lines $::env(C1_NETS)]
set summary [open [stage_report c1 changed_paths.rpt] w]
puts $summary [format "%-20s %-6s %10s  %s" net check slack_ps endpoint]
set details [stage_report c1 changed_paths_full.rpt]
file delete $details
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "c1: net $name is not in the merged database"
  }
  foreach {delay corner check} {max slow setup min fast hold} {
    set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
    # A tie net carries a constant and has no path.
    if {[llength $ends] == 0 && [string match spare_tie_* $name]} {
      puts $summary [format "%-20s %-6s %10s  %s" $name $check - "constant"]
      continue
    }
    if {[llength $ends] == 0} {
      error "c1: no $check path through $name"
    }
    set path_end [lindex $ends 0]
    puts $summary [format "%-20s %-6s %10.1f  %s" $name $check [expr {1e12 * [$path_end slack]}] \
                    [get_full_name [$path_end pin]]]
    report_checks -through $net -path_delay $delay -corner $corner -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $details
  }
}
close $summary

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  write_sdc $stage_dir/${design}_$mode.sdc
}

foreach bterm [[block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $stage_dir/${design}_equivalence.v
