# =============================================================================
# route.tcl
# Partition global and detailed routing, fill and extraction
# =============================================================================

source flow/common/settings.tcl
source flow/acs_port/setup.tcl
source flow/common/reports.tcl

load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Global route
# =============================================================================

global_route -congestion_report_file [stage_report route congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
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

save_stage route

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_placement_reports route
write_mode_reports route
