# =============================================================================
# eco_repair.tcl
# Transition repair after the timing repair on extracted wires, grade g1125
# =============================================================================

# As on global routes (route_electrical.tcl): the electrical repair
# follows the timing repair, and hold repair runs again on what that
# changed.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
