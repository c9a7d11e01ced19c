# =============================================================================
# cts.tcl
# Partition clock tree and setup repair
# =============================================================================

source flow/common/settings.tcl
source flow/acs_port/setup.tcl
source flow/common/reports.tcl

# Both corners are loaded, so that hold is repaired at the fast corner while
# setup is held at the slow one.
load_stage place {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_padding -right $place_padding

# The platform prices clock wires at about 51 ohm/um, while the trunks run
# on M5 at about 19, which overstates the insertion delay.
set_wire_rc -clock -layer $cts_wire_layer

# =============================================================================
# Tree
# =============================================================================

clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
grade_step cts_tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
grade_step cts_repair

# Legalization
detailed_placement
check_placement

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -placement
save_stage cts
write_placement_reports cts
write_hold_reports cts
report_clock_skew -digits 1 > [stage_report cts clock_skew.rpt]
report_clock_min_period > [stage_report cts clock_period.rpt]
