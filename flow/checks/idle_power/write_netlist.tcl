# =============================================================================
# write_netlist.tcl
# Simulation netlist of a routed database
# =============================================================================

source flow/common/settings.tcl

read_views typical
read_db $::env(POWER_DB)

# Taps, fill and decaps have no function and no model
set physical {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "netlist [llength [[block] getInsts]] instances, [llength $physical] physical masters left out"
