# =============================================================================
# setup.tcl
# D0 settings of the top
# =============================================================================

# The clock reference rule of the speed grade, whose offsets were measured
# on the same floorplan
source flow/g1125/acs_station/setup.tcl

# Expected delay from a leaf gate to its registers, two buffer levels
set gate_lead_ps 40

# Spares at about 1 % of the logic cells, in square bins, as in C0
set spare_share  0.01
set spare_bin_um 20.0
set spare_tie    TIELOx1_ASAP7_75t_R
set spare_kinds {
  nand NAND2xp5_ASAP7_75t_R
  nor  NOR2xp33_ASAP7_75t_R
  inv  INVx1_ASAP7_75t_R
  mux  AO22x1_ASAP7_75t_R
  and  AND2x2_ASAP7_75t_R
  inv  INVx2_ASAP7_75t_R
  nand NAND2xp5_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}

# Hold buffers, at most half of C1's top (1,005 in run r26)
set hold_count_limit 502
