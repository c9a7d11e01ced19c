# =============================================================================
# cts.tcl
# Station clock tree, setup and hold repair
# =============================================================================

source flow/common/settings.tcl
source flow/acs_station/setup.tcl
source flow/acs_port/scan.tcl
source flow/common/reports.tcl

load_stage place {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_padding -right $place_padding
set_wire_rc -clock -layer $cts_wire_layer

# =============================================================================
# Tree
# =============================================================================

# The shadow and log SRAMs are taken off the clock while the tree is built
# and joined to the register tree afterwards, because the tree builder would
# give them a macro tree of their own with its own latency.
set sram_clocks {}
foreach master [list $shadow_master $log_master] {
  foreach inst [instances_of $master] {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net above the leaf buffer of the nearest register on its old clock
# net. The SRAM then sits one buffer below the same branch as that register.
# Hung straight on the leaf net, the tall log SRAMs saw up to 190 ps of wire
# delay at FF, and hold repair strung 16 buffers on their data.
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
  lassign $entry iterm root_net
  set inst [$iterm getInst]
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf_term [leaf_clock_pins $root_net] {
    lassign [[$leaf_term getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$leaf_term getNet]
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [$inst getName]"
  }
  set leaf_driver [[driver_of $best] getInst]
  set branch [[$leaf_driver findITerm A] getNet]

  set name "[string map {. _} [$inst getName]]_clock"
  set buffer [odb::dbInst_create [block] $sram_buffer ${name}_buffer]
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked by [$buffer getName] from [$branch getName]"
}
global_connect

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -placement
save_stage cts
group_path -name scan -from [get_ports {scan_enable test_mode scan_in[*]}]
group_path -name scan -to [get_ports {scan_out[*]}]
write_placement_reports cts
write_hold_reports cts
write_mode_reports cts
report_clock_skew -digits 1 > [stage_report cts clock_skew.rpt]
