# =============================================================================
# views.tcl
# Station abstract and timing view of one corner
# =============================================================================

source flow/common/settings.tcl
source flow/acs_station/setup.tcl

set corner $::env(VIEW_CORNER)

# As for the partition, the view is written without the driving cells, from
# the routed top with its tree and extracted wires, one corner a session.
set ::writing_timing_model 1
set ::clock_tree_built 1
read_views $corner
read_db $build_dir/final/$design.odb
read_constraints
read_spef $build_dir/final/$design.spef

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
