# =============================================================================
# write_netlist.tcl
# Verilog netlist of a placed level for simulation
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(NETLIST_DB)

# Tap cells have no pins, and the simulator needs no module for them.
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $::env(NETLIST_FILE)
