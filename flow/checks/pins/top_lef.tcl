# =============================================================================
# top_lef.tcl
# Abstract LEF view of a level from its DEF
# =============================================================================

# Libraries
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(EXTRA_LEFS)] {
  read_lef $lef
}

# Layout
read_def $env(TOP_LEF_DEF)

# Every used layer is covered by one obstruction rectangle, which keeps the
# view small. Only the pins are compared.
write_abstract_lef -bloat_occupied_layers $env(TOP_LEF_FILE)
