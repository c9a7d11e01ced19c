# =============================================================================
# route_repair.tcl
# Smaller drives off the critical paths, then repair for the B0 figures
# =============================================================================

source flow/b0/b0.tcl
source flow/d0/acs_port/downsize.tcl

# The setup repair leaves most paths with slack to spare, and the
# electrical and hold repair that follow see the smaller cells. On extracted
# wires the same step left up to 158 pins over the transition limit once the
# ECO's nets were routed again, with no repair after it, so it runs here only.
downsize_off_critical route
source flow/g1125/acs_port/route_electrical.tcl
