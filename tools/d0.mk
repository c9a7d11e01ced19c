# =============================================================================
# d0.mk
# Repair options of the D0 layouts
# =============================================================================

# The partition's setup repair on extracted wires goes on past its first
# estimate of cost, as C0's does, so that its register paths keep their
# margin where the view's minimum period is taken.
D0_OPT_CONFIG := -close_reachable 1 -area_per_period 20
