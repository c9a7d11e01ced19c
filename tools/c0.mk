# =============================================================================
# c0.mk
# Layout options of the C0 stage
# =============================================================================

# C0's patch cones are new logic, so setup repair may rebuild and move them,
# while neither repair places a crowded die again. Legalization then moves
# only new and resized cells.
C0_LAYOUT_ENVIRONMENT := C0_HOLD_OPTIONS="-skip_placing_again" \
                         C0_SETUP_OPTIONS="-skip_placing_again"
