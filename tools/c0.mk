# =============================================================================
# c0.mk
# Layout options of the C0 stage
# =============================================================================

# C0's patch cones are new logic, so setup repair may rebuild and move them,
# while neither repair places a crowded die again. Legalization then moves
# only new and resized cells. Setup repair goes on past an end that it cannot
# close (a reset synchronizer's path to table_ready), and area counts for
# little in an ECO.
C0_LAYOUT_ENVIRONMENT := C0_HOLD_OPTIONS="-skip_placing_again" \
                         C0_SETUP_OPTIONS="-skip_placing_again" \
                         C0_OPT_CONFIG="-close_reachable 1 -area_per_period 20"
