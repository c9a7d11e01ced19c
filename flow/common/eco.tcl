# =============================================================================
# eco.tcl
# Timing repair on extracted parasitics
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/common/reports.tcl

load_stage route {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Extraction
# =============================================================================

file mkdir $build_dir/eco
read_spef $build_dir/route/$design.spef

write_hold_reports eco_before
write_placement_reports eco_before

# =============================================================================
# Repair
# =============================================================================

set before [placement_snapshot]

remove_fillers
global_route -start_incremental
grade_step eco_before_repair
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
grade_step eco_repair
detailed_placement
check_placement

# Wires of every net that touches a new, resized or moved cell are taken out,
# so that the incremental route connects them again.
set changed [changed_instances $before]
set torn 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
}
puts "eco: [llength $changed] cells changed, $torn nets to route again"
global_route -end_incremental -congestion_report_file [stage_report eco congestion.rpt]

filler_placement $filler_cells
global_connect
detailed_route -output_drc [stage_report eco drc.rpt] -verbose 0

# =============================================================================
# Results
# =============================================================================

save_stage eco

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/$design.spef
read_spef $build_dir/eco/$design.spef
write_placement_reports eco
write_hold_reports eco
write_mode_reports eco
