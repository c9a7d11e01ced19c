# =============================================================================
# route_electrical.tcl
# Transition repair after the timing repair on global routes, grade g1125
# =============================================================================

# Setup repair on global routes can leave a small driver on a large load
# (an INVx1 driving a CKINVDCx20 read 190 ps at sign-off in build 7, r19)
# against the grade's 110 ps limit, so the electrical repair runs after it,
# and hold repair runs again on what that changed.
repair_design
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
