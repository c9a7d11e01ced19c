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
# Reset synchronizer
# =============================================================================

# The synchronizer stays within a few rows of the rst_n pin, so that the
# chip's reset reaches its clear and data pins over a short wire. The
# release then crosses the partition on its buffered net, which has a whole
# cycle.
set reset_reach_um 8.0
set reset_rows_um  6.0
set block [ord::get_db_block]
set units [[ord::get_db] getDbuPerMicron]
set reset_pin [[$block findBTerm rst_n] getBBox]
set core [$block getCoreArea]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set reset_region [odb::dbRegion_create $block reset_sync]
$reset_region setRegionType INCLUSIVE
odb::dbBox_create $reset_region \
  [expr {max([$core xMin], $reset_x - int($reset_reach_um * $units))}] \
  [expr {[$core yMax] - int($reset_rows_um * $units)}] \
  [expr {min([$core xMax], $reset_x + int($reset_reach_um * $units))}] \
  [$core yMax]
set reset_group [odb::dbGroup_create $reset_region reset_sync]
foreach inst [$block getInsts] {
  if {[string match {u_clocking.u_reset_sync.*} [$inst getName]]} {
    $reset_group addInst $inst
  }
}
puts "place: [llength [$reset_group getInsts]] reset synchronizer cells by the rst_n pin"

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
