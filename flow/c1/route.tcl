# =============================================================================
# route.tcl
# Routes the C1 branches and new nets on M2 and M3
# =============================================================================

# The routing copy holds every other net near the change as special wiring,
# which the router leaves in place, so only the branches and the new nets
# are drawn. Their pins reach M1 through V1.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(C1_SCRATCH_DEF)

set_routing_layers -signal M2-M3
global_route -verbose

detailed_route -bottom_routing_layer M2 -top_routing_layer M3 \
  -output_drc $::env(C1_ROUTE_DIR)/drc.rpt -verbose 1

write_def $::env(C1_ROUTE_DIR)/routed.def
