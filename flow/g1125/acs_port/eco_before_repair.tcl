# =============================================================================
# eco_before_repair.tcl
# Setup margin on extracted wires, grade g1125
# =============================================================================

# The cells downsized on global routes leave the register paths close to
# the cycle, so setup is repaired with 8 ps in hand, as in D0.
repair_timing -setup -setup_margin 8
