# =============================================================================
# floorplan.tcl
# Station outline, partition stack, strip macros and pins
# =============================================================================

source flow/common/settings.tcl
source flow/acs_station/setup.tcl
source flow/acs_port/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# =============================================================================
# Outline
# =============================================================================

set partitions [instances_of $partition_master]
set port_master [[lindex $partitions 0] getMaster]
set port_width  [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]

set stack_pitch  [snap_up [expr {$port_height + $stack_channel}] $stack_grid_y]
set stack_top    [expr {$stack_base + ([llength $partitions] - 1) * $stack_pitch + $port_height}]
set side_channel [expr {($die_width - $port_width) / 2.0}]
set strip_space  [expr {$die_height - $stack_top - ($stack_pitch - $port_height)}]
puts [format "Outline: die %.3f x %.3f um, partition %.3f x %.3f um, stack pitch %.3f um, side channels %.3f um" \
  $die_width $die_height $port_width $port_height $stack_pitch $side_channel]

# The partition's own outline is frozen too, so a mismatch here means an
# old abstract.
if {$side_channel < 0 || $side_channel > 12.0} {
  error "floorplan: side channels of $side_channel um for a partition $port_width um wide"
}
if {$strip_space < $strip_height - 1e-6} {
  error "floorplan: $strip_space um left for the strip, $strip_height um needed"
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Partition stack
# =============================================================================

# u_port0 at the bottom and u_port3 next to the strip. Every copy stays in
# R0, so its north pins face the strip.
set index 0
foreach inst $partitions {
  set y [expr {$stack_base + $index * $stack_pitch}]
  place_macro -macro_name [$inst getName] -location [list $side_channel $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# =============================================================================
# Strip macros
# =============================================================================

# Three back-to-back pairs along the north edge: the shadows of ports 0 and
# 1, the log SRAMs upright, the shadows of ports 2 and 3. Every signal pin
# is on the macro's left edge, so the left macro of a pair stays in R0 and
# the right one is mirrored (MY), and both pin edges face the logic.
set shadows [instances_of $shadow_master]
set logs    [instances_of $log_master]
set pairs   [list [lrange $shadows 0 1] $logs [lrange $shadows 2 3]]

set macro_width [microns [[[lindex $logs 0] getMaster] getWidth]]
set pair_gap    [expr {($die_width - 6 * $macro_width) / 4.0}]
set pin_keepout {}

set x $pair_gap
foreach pair $pairs {
  set left [snap_down $x $macro_grid_x]
  set macro_x $left
  foreach inst $pair orient {R0 MY} {
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap_down [expr {$die_height - $height}] $macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set macro_x [expr {$macro_x + $macro_width}]
  }
  lappend pin_keepout -exclude [format "top:%.3f-%.3f" [expr {$left - $macro_halo}] [expr {$macro_x + $macro_halo}]]
  set x [expr {$x + 2 * $macro_width + $pair_gap}]
}

# =============================================================================
# Rows and taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces in the side channels are under 14 um, where the tap step may
# leave a row without a tap. Each such row gets one in its middle.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [[block] getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    continue
  }
  set site [[$row getSite] getWidth]
  set middle [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
  set inst [odb::dbInst_create [block] $tap_cell "TAP_channel_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $middle $y
  $inst setPlacementStatus FIRM
  incr added
}
puts "Channel taps: $added"

# =============================================================================
# Scan flops and partition chains
# =============================================================================

swap_scan_flops $scan_swap

# Chain 8n+k of the station is chain k of u_port<n>. The RTL ties the
# station's scan outputs low, so each is moved from its tie cell to the
# partition pin.
set index 0
foreach inst $partitions {
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set iterm [$inst findITerm "scan_out\[$chain\]"]
    set bterm [[block] findBTerm "scan_out\[[expr {$index * $partition_chains + $chain}]\]"]
    if {[$bterm getNet] ne "NULL"} {
      $bterm disconnect
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "[$inst getName]_scan_out_$chain"]
      $iterm connect $net
    }
    $bterm connect $net
  }
  incr index
}
remove_dead_drivers

# =============================================================================
# Pins
# =============================================================================

# Port buses leave the die at the height and on the layer of the partition
# pin that they feed, so that each runs straight across its side channel.
set edge_pins 0
foreach inst $partitions {
  set origin_y [lindex [$inst getLocation] 1]
  set width [$port_master getWidth]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$shape xMin] == 0} {
      set x [expr {$pin_length / 2}]
    } elseif {[$shape xMax] == $width} {
      set x [expr {$die_width - $pin_length / 2}]
    } else {
      continue
    }
    set y [microns [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] \
      -layer [[$shape getTechLayer] getName] -location [list $x $y] \
      -pin_size [list $pin_length [microns [expr {[$shape yMax] - [$shape yMin]}]]]
    incr edge_pins
  }
}
puts "Port bus pins: $edge_pins"

# APB, interrupt, clocks, resets and scan share the north edge, clear of the
# strip macros and of the M5 supply straps, which run up to the die edge.
set die_width [microns [[[block] getDieArea] dx]]
for {set x $strap_m5_offset} {$x < $die_width} {set x [expr {$x + $strap_m5_pitch}]} {
  lappend pin_keepout -exclude [format "top:%.3f-%.3f" [expr {$x - 0.3}] [expr {$x + $strap_m5_span + 0.3}]]
}

place_pins -hor_layers M4 -ver_layers $pin_layer_north -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* {*}$pin_keepout

# The IO placer puts the north pins by the netlist that they drive, while
# the chip keeps the pins of the released tops. Each north pin therefore
# goes back to its place and layer of release 1.3, which every stepping
# since release 1.0 has kept.
source flow/acs_station/north_pins.tcl

save_stage floorplan
report_design_area
