# =============================================================================
# eco_before_repair.tcl
# D0 setup margin on extracted wires
# =============================================================================

# The top reads the partition's minimum period from its timing view, which
# this timer writes without sign-off's parasitics. The length decode's path
# into u_front.u_decode.next_low read 1.8 ps over the cycle there while
# sign-off passed it, so register paths are repaired with 8 ps in hand.
set_opt_config {*}$::env(D0_OPT_CONFIG)
repair_timing -setup -setup_margin 8 -skip_last_gasp
