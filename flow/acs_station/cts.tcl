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

# =============================================================================
# Clock reference
# =============================================================================

# Mean clock arrival at the top's own registers and at the partitions'
# registers, from each partition's clock pin and the mean latency behind it
# that the routed partition gives.
proc reference_gaps {} {
  set gaps {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set own [::clock_arrival::mean $pins]
    set sum 0.0
    set partitions [instances_of $::partition_master]
    foreach inst $partitions {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/clk]]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [$inst getName]/clk"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set partition [expr {$sum / [llength $partitions] + $::partition_latency($corner)}]
    dict set gaps $corner [list $own $partition]
  }
  return $gaps
}

foreach corner {slow fast} {
  set latency_file [open $::env(PORT_LATENCY_[string toupper $corner])]
  set partition_latency($corner) [string trim [read $latency_file]]
  close $latency_file
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set gaps_before [reference_gaps]

# The tree balances the top's registers against the shortest clock path
# that the partition's view gives, so they are clocked about a buffer delay
# ahead of the partitions' registers. Port budgets count from the mean
# arrival, and flat timing would count from a later mean than the top's own
# run. Every trunk net on the way to a partition clock pin therefore drives
# its other loads through one more buffer, which puts the top's registers
# and SRAMs at the partitions' mean.
set partition_clock_pins {}
foreach inst [instances_of $partition_master] {
  lappend partition_clock_pins [$inst findITerm clk]
}
set trunk_nets [dict create]
foreach iterm $partition_clock_pins {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $trunk_nets [$net getName]]} {
    dict set trunk_nets [$net getName] $net
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Puts one buffer between each trunk net and its loads other than the
# partition clock pins and the next trunk buffer. A later call with another
# suffix puts one more ahead of it.
proc insert_reference_buffers {trunk_nets partition_clock_pins {suffix _own}} {
  set delay_master [[ord::get_db] findMaster $::own_branch_buffer]
  dict for {trunk_name trunk} $trunk_nets {
    set branch_loads {}
    foreach iterm [$trunk getITerms] {
      if {[$iterm isOutputSignal] || $iterm in $partition_clock_pins} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $trunk_nets [[$output getNet] getName]]} {
        continue
      }
      lappend branch_loads $iterm
    }
    if {![llength $branch_loads]} {
      continue
    }

    set sum_x 0
    set sum_y 0
    foreach iterm $branch_loads {
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "[string map {. _} $trunk_name]$suffix"
    set buffer [odb::dbInst_create [block] $delay_master ${name}_buffer]
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    foreach iterm $branch_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $branch_loads]}] [expr {$sum_y / [llength $branch_loads]}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $branch_loads] loads of $trunk_name moved behind [$buffer getName]"
  }
}

# A0 inserts the buffers as the tree is built. A speed grade may put its own
# rule in their place.
if {![grade_step cts_reference]} {
  insert_reference_buffers $trunk_nets $partition_clock_pins
}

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

read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set gaps_after [reference_gaps]

set report [open [stage_report cts clock_reference.rpt] w]
puts $report [format "%-8s %-7s %12s %16s %8s" corner tree own_mean_ps partition_mean_ps gap_ps]
foreach {tree gaps} [list before $gaps_before after $gaps_after] {
  dict for {corner values} $gaps {
    lassign $values own partition
    puts $report [format "%-8s %-7s %12.1f %16.1f %8.1f" $corner $tree $own $partition [expr {$partition - $own}]]
  }
}
close $report

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
grade_step cts_tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
grade_step cts_repair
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
