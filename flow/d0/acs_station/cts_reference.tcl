# =============================================================================
# cts_reference.tcl
# Clock reference buffers by the speed grade's corrected gap
# =============================================================================

source flow/g1125/acs_station/cts_reference.tcl
