# =============================================================================
# cts_tree.tcl
# A0 figures for the setup repair after the tree, grade g1125
# =============================================================================

# The setup repair holds every net that it sizes to the transition limit,
# which costs area at B0's 110 ps for no better slack. It runs at the A0
# figures, and cts_repair.tcl repairs transition and hold to B0's.
set ::REVISION A0
read_constraints
unset ::REVISION
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
