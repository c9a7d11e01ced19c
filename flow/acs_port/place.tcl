# =============================================================================
# place.tcl
# Scan stitching, placement and first repair
# =============================================================================

source flow/common/settings.tcl
source flow/acs_port/setup.tcl
source flow/acs_port/scan.tcl
source flow/common/reports.tcl

load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# One free site on each side of every cell keeps room near the logic for
# the hold and transition buffers of later revisions.
set_placement_padding -global -left $place_padding -right $place_padding

# =============================================================================
# Scan chains
# =============================================================================

# A first placement gives the flop locations by which the chains are
# ordered. The chains then join the netlist before the timed placement.
global_placement -density $place_density

set scan_masters [dict values $scan_swap]
set chains [stitch_scan_chains $scan_masters $scan_chains $scan_buffer [stage_report place scan_order.txt]]

# Chain summary
set chain_report [open [stage_report place scan_chains.rpt] w]
puts $chain_report [format "%-4s %-28s %6s %s" chain domain flops first]
puts $chain_report [join $chains \n]
close $chain_report

# Supplies of the scan output buffers
global_connect

# =============================================================================
# Placement
# =============================================================================

grade_step place_timing
global_placement -timing_driven -density $place_density

# Port buffers and repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
grade_step place_repair

# Legalization
detailed_placement
optimize_mirroring
check_placement

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -placement
save_stage place
write_placement_reports place
write_mode_reports place
