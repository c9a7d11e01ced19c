# =============================================================================
# cts_tree.tcl
# Enable slack after the tree
# =============================================================================

source flow/d0/gates.tcl
write_gate_enables [stage_report cts gate_enables.rpt] \
  "Gate enables after the tree, propagated clocks, estimated wires, before repair"
