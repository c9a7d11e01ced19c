# =============================================================================
# setup.tcl
# Partition settings for every layout stage
# =============================================================================

set design acs_port

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is frozen at RTL freeze. It follows from the measured placed
# area of 11,678 um2 at 46 % utilization and an aspect ratio of 2.5, so that
# no later netlist change moves an edge. The core is 4,656 sites by 374 rows.
set die_width          253.584
set die_height         103.140
set core_margin        1.08

set replica_master     fakeram7_128x64
set replica_halo       2.0
set replica_pair_gap   14.04

# Replica pins lie on M4 tracks (0.048 um in y) only where the macro's
# bottom edge is also on a row, which repeats every 2.16 um.
set replica_grid_y     2.16

# Centre of the replica row as a share of the core width, between the
# header extraction and the slot checks.
set replica_centre     0.47

set pin_layer_west     {M4 M6}
set pin_layer_east     {M4 M6}
set pin_layer_north    {M5}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains        8
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density      0.62
set place_padding      1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Half of the 80 ps skew target is left for routing and the derates.
set cts_max_skew       40
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer     M5

# Hold is repaired to this margin over the 5 ps uncertainty. A larger margin
# puts a buffer on most scan inputs and breaks the hold-buffer area target.
set hold_margin        4

# The last repair works on extracted wires. Sign-off read the partition's
# north inputs about 4 ps worse at FF than this repair did at a margin of 2.
set eco_hold_margin    8

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Each threshold needs its own fill, because the implant layers must match
# the cells beside them.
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
