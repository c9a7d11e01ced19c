# =============================================================================
# power.tcl
# Power of one activity window at the typical corner
# =============================================================================

source flow/common/settings.tcl

read_views typical
read_db $::env(POWER_DB)

# A level without its clock tree keeps ideal clocks, because the bare clock
# net would give every register a clock slew of nanoseconds.
set ::clock_tree_built $::env(POWER_PROPAGATED)
read_constraints

# Extracted parasitics where the level is routed, else placement estimates
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

report_power
report_power -highest_power_instances 25
report_power -format json > $::env(POWER_REPORT)

# Blocks one by one, to hold the macro group to them
set block_masters {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_masters [[$inst getMaster] getName] 1
  }
}
set blocks {}
foreach cell [get_cells *] {
  if {[dict exists $block_masters [get_property $cell ref_name]]} {
    lappend blocks $cell
  }
}
puts "blocks [llength $blocks] of [dict size $block_masters] masters"
if {[llength $blocks] > 0} {
  report_power -instances $blocks -format json > $::env(POWER_BLOCKS)
} else {
  set stream [open $::env(POWER_BLOCKS) w]
  puts $stream {[]}
  close $stream
}
