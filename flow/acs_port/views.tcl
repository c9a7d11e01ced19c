# =============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# =============================================================================

source flow/common/settings.tcl
source flow/acs_port/setup.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)

# The constraints leave out the driving cells when a view is written, as
# the view would count the clock port's driver into every arc. A routed
# partition is timed with its tree and extracted wires, and a placed one
# with ideal clocks.
set ::writing_timing_model 1
set spef $build_dir/$stage/$design.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
}
read_views $corner
read_db $build_dir/$stage/$design.odb
read_constraints
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

file mkdir $build_dir/views

# Mean register clock latency behind the clock pin, which the top's tree
# is balanced to
set latency_file [open $build_dir/views/${design}_$corner.latency w]
puts $latency_file [format "%.2f" [mean_clock_arrival clk]]
close $latency_file

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
