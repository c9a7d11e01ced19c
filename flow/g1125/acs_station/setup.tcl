# =============================================================================
# setup.tcl
# Station top settings of the speed grade g1125, read after the A0 settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock reference
# -----------------------------------------------------------------------------

# The tree stage reads the gap between the partitions' mean register clock
# arrival and the top's own on placement estimates. Flat timing of the
# routed levels put the top's registers earlier than that estimate by 33,
# 24, 16, 20 and 15 ps at SS and by 20, 14, 7, 12 and 9 ps at FF, in A0
# (r16) and in the grade's builds 1, 4, 7 and 9 (r19). The gap is corrected
# by the mean of those five builds, and levels of reference buffers go in
# while the corrected gap leaves the top's registers more than
# reference_threshold ahead of the partitions' at every corner. One level
# adds about 16 ps at SS and 9 ps at FF on estimated wires. The top's hold
# buffers were fewest with its registers a few ps ahead of the partitions'
# at FF (433 in build 4 at 3.5 ps ahead, against 1,915 at 14 ps ahead in
# build 7 and 2,011 at 5 ps behind in build 9), and the threshold aims
# there.
set reference_offset     {slow 21.5 fast 12.4}
set reference_threshold  8.0
set reference_max_levels 4

# -----------------------------------------------------------------------------
# Record-buffer branch
# -----------------------------------------------------------------------------

# A leaf buffer of the log's record buffers is driven one level higher when
# its registers are clocked more than log_branch_late ps after the top's
# mean at FF on estimated wires, which removes one buffer and its wire
# (about 20 ps). Estimated wires read those leaves 2 to 4 ps later than
# extraction did at the grade (3 to 11 ps late, r19), so the moved leaves
# end some 10 ps before the mean: useful skew for the hold of log_data from
# the partitions, which the 80 and 100 ps skew limits leave room for.
set log_branch_pattern {u_log.gen_buffer*}
set log_branch_late    5.0
set log_branch_rounds  3
set log_branch_slew    50.0
