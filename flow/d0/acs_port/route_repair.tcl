# =============================================================================
# route_repair.tcl
# Repair for the B0 figures, as at the speed grade
# =============================================================================

source flow/g1125/acs_port/route_repair.tcl
