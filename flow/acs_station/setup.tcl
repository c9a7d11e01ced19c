# =============================================================================
# setup.tcl
# Station top settings for every layout stage
# =============================================================================

set design acs_station

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set partition_master acs_port
set shadow_master    fakeram7_128x64
set log_master       fakeram_256x128

# The outline is frozen with the partition's. Channels are at most 12 um
# wide. The stack pitch is rounded up to the y grid, so the channels between
# partitions come out slightly wider than the target below.
set die_width        276.624
set die_height       562.950
set stack_channel    11.520
set stack_base       11.520
set strip_height     92.160

# Partitions keep their pins on the top's M4 and M6 tracks, which repeat
# every 0.192 um in y. The strip macros also stay on the rows and sites,
# with their M4 pins on track (2.16 um in y, 0.432 um in x).
set stack_grid_y     0.192
set macro_grid_x     0.432
set macro_grid_y     2.160

set macro_halo       1.08

# Supply straps on M5, one VDD and VSS pair every pitch, which the north
# pins on M5 must stay clear of.
set strap_m5_offset  1.920
set strap_m5_pitch   5.400
set strap_m5_span    0.312
set partition_grid_halo 1.08
set pin_length       0.400
set pin_layer_north  M5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 31 run through the partitions, eight each. The top adds its
# own core chains and one chain for the APB domain.
set partition_chains 8
set top_chains {
  "clk rise"      {32 33 34}
  "apb_pclk rise" {35}
}
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Wires between the strip and the lower partitions cross the partitions on
# M7, the one layer above their own.
set signal_layers    M2-M7
set clock_layers     M4-M7
set port_buffer      BUFx4_ASAP7_75t_L
set place_density    0.60
set place_padding    1

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The partitions' clock pins are sinks whose timing views carry their own
# insertion delay, so the trunk reaches them early by that much.
set cts_max_skew     40
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer   M5
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set own_branch_buffer BUFx6f_ASAP7_75t_L
set hold_margin      4
set eco_hold_margin  2

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set filler_cells {}
foreach filler_vt {L SL R} {
  foreach filler_master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler_master}_ASAP7_75t_$filler_vt
  }
}

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# A grade's own settings replace those above.
grade_step setup
