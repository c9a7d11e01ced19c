# =============================================================================
# floorplan.tcl
# Partition outline, replicas, taps, pins and scan swap
# =============================================================================

source flow/common/settings.tcl
source flow/acs_port/setup.tcl
source flow/acs_port/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# =============================================================================
# Outline
# =============================================================================

set logic_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_swap [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
  }
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_rows   [expr {round($core_height / $row_height)}]
set core_sites  [expr {round($core_width / $site_width)}]
if {abs($core_rows * $row_height - $core_height) > 1e-6 || abs($core_sites * $site_width - $core_width) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "Outline: logic %.1f um2 after scan, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites), %.1f%% before the tree" \
  $logic_area $macro_area $core_width $core_height $core_rows $core_sites \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Replicas
# =============================================================================

# Two back-to-back pairs along the north edge. Every signal pin of the macro
# is on its left edge, so the left macro of a pair stays in R0 and the right
# one is mirrored (MY): the outer pins of each pair face the logic.
set replicas [instances_of $replica_master]
set replica_width  [microns [[[lindex $replicas 0] getMaster] getWidth]]
set replica_height [microns [[[lindex $replicas 0] getMaster] getHeight]]
set row_width [expr {4 * $replica_width + $replica_pair_gap}]
set row_left  [expr {$core_margin + $replica_centre * $core_width - $row_width / 2}]
set row_left  [expr {$core_margin + round(($row_left - $core_margin) / $site_width) * $site_width}]
set row_bottom [expr {floor(($core_margin + $core_height - $replica_height) / $replica_grid_y + 1e-6) * $replica_grid_y}]

# The macro width is no whole number of sites, so each macro starts on the
# next site after its neighbour.
proc next_site {x} {
  expr {$::core_margin + ceil(($x - $::core_margin) / $::site_width - 1e-6) * $::site_width}
}
set x $row_left
set channel_left 0.0
foreach inst $replicas orient {R0 MY R0 MY} gap [list 0 $replica_pair_gap 0 0] {
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [next_site [expr {$x + $replica_width}]]

  # Back-to-back edges keep one more site apart. Under one site, the M4
  # shapes along the two macros' edges broke the spacing rule.
  if {$orient eq "R0"} {
    set x [next_site [expr {$x + $site_width}]]
  }
  if {$gap > 0} {
    set channel_left $x
    set x [next_site [expr {$x + $gap}]]
  }
}

set replica_right $x

# The clock pin enters the channel between the two pairs.
set channel_centre [expr {$channel_left + $replica_pair_gap / 2}]

# =============================================================================
# Rows and taps
# =============================================================================

# The tap step cuts the rows around the replicas. The tap cell also ends
# every row, so the short rows in the channel between the pairs carry a
# tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $replica_halo -halo_width_y $replica_halo

# =============================================================================
# Pins
# =============================================================================

# Places the named ports evenly along one edge between two shares of its
# length, alternating over the given layers.
proc place_edge_pins {names edge layers from to} {
  set die [[block] getDieArea]
  set left   [microns [$die xMin]]
  set right  [microns [$die xMax]]
  set bottom [microns [$die yMin]]
  set top    [microns [$die yMax]]
  set count [llength $names]
  if {$edge in {west east}} {
    set start [expr {$bottom + $from * ($top - $bottom)}]
    set span  [expr {($to - $from) * ($top - $bottom)}]
  } else {
    set start [expr {$left + $from * ($right - $left)}]
    set span  [expr {($to - $from) * ($right - $left)}]
  }
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $span / $count}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list $left $position] }
      east  { set location [list $right $position] }
      north { set location [list $position $top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West: ingress lanes in DW order from the south, controls below DW 0
set west [concat [ports_in_order ingress_valid] [ports_in_order ingress_ready] [ports_in_order ingress_data*]]
place_edge_pins $west west $pin_layer_west 0.01 0.99

# East: egress lanes level with the ingress lanes, with a share of the drop
# notices after every DW
set drops [concat [ports_in_order drop_valid*] [ports_in_order drop_notice*]]
set egress_bits [ports_in_order egress_data*]
set lanes [expr {[llength $egress_bits] / 32}]
set per_lane [expr {int(ceil(double([llength $drops]) / $lanes))}]
set east [concat [ports_in_order egress_valid] [ports_in_order egress_ready]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set east [concat $east [lrange $egress_bits [expr {32 * $lane}] [expr {32 * $lane + 31}]]]
  set east [concat $east [lrange $drops [expr {$per_lane * $lane}] [expr {$per_lane * $lane + $per_lane - 1}]]]
}
place_edge_pins $east east $pin_layer_east 0.01 0.99

# North: static and test inputs, then the table interface above the
# replicas, the clock in the replica channel, then events and log
set north_west [concat \
  [ports_in_order scan_enable] [ports_in_order test_mode] [ports_in_order rst_n] \
  [ports_in_order port_id*] [ports_in_order idle_cycles*]]
set north_table [concat \
  [ports_in_order table_valid] [ports_in_order table_index*] \
  [ports_in_order table_data*] [ports_in_order table_ready]]
set north_east [concat \
  [ports_in_order event_valid*] [ports_in_order event_reason*] [ports_in_order event_lost*] \
  [ports_in_order log_ready] [ports_in_order log_valid] [ports_in_order log_last] \
  [ports_in_order log_data*]]
set die_width_share [expr {1.0 / $die_width}]
set replica_from [expr {($row_left - $replica_halo) * $die_width_share}]
set replica_to   [expr {($replica_right + $replica_halo) * $die_width_share}]
set channel      [expr {$channel_centre * $die_width_share}]
place_edge_pins $north_west  north $pin_layer_north 0.02 [expr {$replica_from - 0.02}]
place_edge_pins $north_table north $pin_layer_north $replica_from [expr {$channel - 0.02}]
place_edge_pins [ports_in_order clk] north $pin_layer_north [expr {$channel - 0.005}] [expr {$channel + 0.005}]
place_edge_pins $north_east  north $pin_layer_north [expr {$replica_to + 0.01}] 0.99

# Each chain has its pins above the middle of its own column of the core.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {($core_margin + ($chain + 0.5) * $core_width / $scan_chains) * $die_width_share}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $pin_layer_north \
    [expr {$centre - 0.004}] [expr {$centre + 0.004}]
}

# =============================================================================
# Scan flops
# =============================================================================

swap_scan_flops $scan_swap

save_stage floorplan
report_design_area
