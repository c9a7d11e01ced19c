# =============================================================================
# views.tcl
# C0 partition abstract and timing view of one corner
# =============================================================================

source flow/common/settings.tcl
source flow/acs_port/setup.tcl

set corner $::env(VIEW_CORNER)

# As for A0, the view is written without the driving cells, from the routed
# partition with its tree and extracted wires, one corner a session.
set ::writing_timing_model 1
set ::clock_tree_built 1
read_views $corner
read_db $build_dir/c0/$design.odb
read_constraints
read_spef $build_dir/c0/$design.spef

file mkdir $build_dir/c0_views
write_timing_model -library_name ${design}_$corner $build_dir/c0_views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/c0_views/$design.lef
}
