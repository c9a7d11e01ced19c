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

# The log and shadow SRAMs' clock buffers sit at the far end of long tree
# nets, where sign-off read 111.2 ps against the flow's 101.9 ps (r29, the
# extracted wire 7 % heavier). A tree buffer that drives such an input with
# over 90 ps takes the drive of the trunk's buffers.
set macro_clock_driver BUFx12f_ASAP7_75t_L
set macro_clock_slew_ps 90.0
set macro_drivers_up 0
foreach inst [[block] getInsts] {
  if {![string match *_macro_clock_buffer [$inst getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/A]
  if {$pin eq "" || [get_property $pin slew_max] < $macro_clock_slew_ps} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && $master ne $macro_clock_driver} {
      replace_cell [get_cells [$driver getName]] $macro_clock_driver
      incr macro_drivers_up
    }
  }
}
puts "d0: $macro_drivers_up drivers of SRAM clock buffers take $macro_clock_driver"
