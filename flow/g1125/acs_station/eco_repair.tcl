# =============================================================================
# eco_repair.tcl
# Drivers of the top's long wires on extracted wires, grade g1125
# =============================================================================

# The grade is signed off at B0's 110 ps transition limit. On the top's M7
# wires across a partition, sign-off reads far-end transitions about 1.5
# times those of the flow, so the rule of B0's ECO is applied here in the
# first pass: where the flow reads over 55 % of the limit on a net of
# 100 um or more, its buffer takes the strongest drive. Hold repair then
# runs again on what that changed. An electrical and hold repair of the
# whole top after the timing repair on global routes was tried in build 8
# (r19): setup on global routes fell to -175 ps, against +15.7 ps without it
# in build 9, so the top keeps to this targeted step.
source flow/b0/b0.tcl
set strengthened [strengthen_long_net_drivers 100.0 0.55 110.0 BUFx24_ASAP7_75t_SL]
puts "grade: $strengthened drivers of long nets take BUFx24_ASAP7_75t_SL"
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
