# =============================================================================
# place_repair.tcl
# Repair to the B0 figures on the settled cells, grade g1125
# =============================================================================

read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup
