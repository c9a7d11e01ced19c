# =============================================================================
# place_timing.tcl
# A0 transition limit for the timed placement, grade g1125
# =============================================================================

# The timed placement and its first repairs run at A0's 160 ps limit, and
# place_repair.tcl repairs to B0's 110 ps on the settled cells. Buffered to
# 110 ps while the cells still move, the placement keeps repeaters that the
# final places do not need, as in D0's layout.
set ::REVISION A0
read_constraints
unset ::REVISION
