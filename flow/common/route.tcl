# =============================================================================
# route.tcl
# Global and detailed routing, fill and extraction
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/common/reports.tcl

load_stage cts {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Global route
# =============================================================================

global_route -congestion_report_file [stage_report route congestion.rpt]
estimate_parasitics -global_routing
grade_step route_before_repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
grade_step route_repair
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_report route congestion_incremental.rpt]

# =============================================================================
# Fill and detailed route
# =============================================================================

filler_placement $filler_cells
global_connect

detailed_route -output_drc [stage_report route drc.rpt] -verbose 0

# =============================================================================
# Results
# =============================================================================

# The database is written before extraction, which drops the router's patches.
save_stage route

# The timer takes the extracted parasitics from a SPEF.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/route/$design.spef
read_spef $build_dir/route/$design.spef
write_placement_reports route
write_hold_reports route
write_mode_reports route
