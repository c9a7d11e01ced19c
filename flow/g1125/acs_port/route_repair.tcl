# =============================================================================
# route_repair.tcl
# Smaller drives off the critical paths on global routes, grade g1125
# =============================================================================

# The setup repair leaves most paths with slack to spare, so cells with
# 50 ps to spare take the next smaller drive, as in D0, before the
# electrical and hold repair.
source flow/b0/b0.tcl
source flow/d0/acs_port/downsize.tcl
downsize_off_critical route
source flow/g1125/acs_port/route_electrical.tcl
