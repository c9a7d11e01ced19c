# =============================================================================
# final.tcl
# Hand-off netlist, parasitics and constraints
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/common/reports.tcl

load_stage eco

# =============================================================================
# Layout and netlist
# =============================================================================

save_stage final
write_verilog $build_dir/final/$design.v

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef

# =============================================================================
# Constraints
# =============================================================================

# One constraint file for each mode, as the timer reads it with the clock
# tree built.
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  write_sdc $build_dir/final/${design}_$mode.sdc
}
