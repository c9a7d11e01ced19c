# =============================================================================
# place_timing.tcl
# Gate leads before the timed placement
# =============================================================================

source flow/d0/gates.tcl
model_gate_leads $gate_lead_ps
