# =============================================================================
# cts_repair.tcl
# Transition and hold repair to the B0 figures, grade g1125
# =============================================================================

# The stage's own hold repair ran at A0's 5 ps uncertainty, and this one
# adds what B0's 10 ps needs.
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
