# =============================================================================
# setup.tcl
# Partition settings of the speed grade g1125, read after the A0 settings
# =============================================================================

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A0 spreads the cells at a target density of 0.62 over a core that they
# fill to about 46 %, which leaves room near the logic for B0's buffers. At
# the grade's period that spread costs wire, repeaters and hold buffers, and
# the cells would fill more of the core than the outline allows. Placed at
# 0.80 the netlist clusters along its data path and its clock branches
# shorten, which takes about a third of the hold buffers away, while a
# denser target adds repeaters again (runs r19 and r34). The grade is a
# layout of its own, with no ECO revision after it.
set place_density 0.80

# -----------------------------------------------------------------------------
# Downsizing on global routes
# -----------------------------------------------------------------------------

# As in D0: a cell takes the next smaller drive where its outputs have
# 50 ps of setup slack and its nets read under 60 % of the 110 ps
# transition limit, and gets its master back where the slack then falls
# under 20 ps.
set downsize_slack_ps 50
set downsize_slew_ps  66
set downsize_keep_ps  20
