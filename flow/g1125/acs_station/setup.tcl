# =============================================================================
# setup.tcl
# Station top settings of the speed grade g1125, read after the A0 settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock reference
# -----------------------------------------------------------------------------

# The tree stage reads the gap between the partitions' mean register clock
# arrival and the top's own on placement estimates. Flat timing of the
# routed levels put the top's registers earlier than that estimate by 33 ps
# (SS) and 20 ps (FF) in A0 (r16), and by 24 ps and 14 ps in the grade's
# first build (r19). The reference buffer goes in where the estimate,
# corrected by the mean of the two builds, leaves the top's registers ahead
# of the partitions' by more than reference_threshold at both corners, which
# is half the delay that the buffer adds on estimated wires (about 16 ps).
set reference_offset    {slow 28.5 fast 17.0}
set reference_threshold 8.0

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
