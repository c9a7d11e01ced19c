# =============================================================================
# metrics_skew.tcl
# Clock skew of the partition at one corner
# =============================================================================

source flow/common/settings.tcl
source flow/checks/metrics_verdict.tcl
source flow/checks/metrics_timing.tcl

set skew_limit 80.0

set design $::env(DESIGN)
set corner $::env(METRICS_CORNER)
set scope  "$design $corner"
set report_dir $::env(METRICS_REPORTS)
file mkdir $report_dir

read_views $corner
read_verilog $::env(METRICS_NETLIST)
link_design $design
read_spef $::env(METRICS_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

parasitics_verdict [list $::env(METRICS_SPEF)]

set report [open $report_dir/skew_$corner.rpt w]
puts $report "Clock arrival at the registers and SRAMs of $design, func mode, $corner corner"
puts $report [format "%-22s %7s %9s  %s" target pins spread_ps "earliest and latest pin"]
skew_verdict skew_clk [clock_arrivals clk] * $skew_limit $report
close $report

finish "skew $design $corner"
