# =============================================================================
# eco_repair.tcl
# Repair for the B0 figures, and the port buffers sized down
# =============================================================================

source flow/g1125/acs_station/eco_repair.tcl

# The output port buffers carry the egress data and drop notices at full
# load, and the repair leaves most of them a size larger than C1's. Each is
# set to the smallest buffer of its threshold voltage, and setup repair then
# sizes up again only those on paths that need it.
set port_buffers_down 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^output[0-9]+$} [$inst getName]] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> vt]} {
    continue
  }
  set smallest BUFx2_ASAP7_75t_$vt
  if {$master ne $smallest} {
    replace_cell [get_cells [$inst getName]] $smallest
    incr port_buffers_down
  }
}
puts "d0: $port_buffers_down output port buffers set to the smallest size"
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
