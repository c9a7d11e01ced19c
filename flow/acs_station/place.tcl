# =============================================================================
# place.tcl
# Station placement, scan stitching, repair and placed timing
# =============================================================================

source flow/common/settings.tcl
source flow/acs_station/setup.tcl
source flow/acs_port/scan.tcl
source flow/common/reports.tcl

load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_padding -right $place_padding

# =============================================================================
# Scan chains
# =============================================================================

# A first placement gives the flop locations by which the top's chains are
# ordered, one set of chains per clock domain. Each chain is a loop that
# starts and ends at the north edge.
global_placement -density $place_density

set scan_masters [dict values $scan_swap]
set domains {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [clock_domain [$inst findITerm CLK]] [list $inst $x $y]
}
foreach domain [dict keys $domains] {
  if {![dict exists $top_chains $domain]} {
    error "scan: flops in domain '$domain' have no chain"
  }
}

set buffer [[ord::get_db] findMaster $scan_buffer]
set scan_report {}
dict for {domain chains} $top_chains {
  set by_x [lsort -command compare_x [dict get $domains $domain]]
  set size [expr {int(ceil(double([llength $by_x]) / [llength $chains]))}]
  set column 0
  foreach chain $chains {
    set members [branch_order [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
    incr column

    # A chain never ends on the first stage of a synchronizer.
    if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [pin_net $flop QN]
    }

    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} {
      $bterm disconnect
    }
    set out_net [odb::dbNet_create [block] "scan_out_net_$chain"]
    $bterm connect $out_net
    set driver [odb::dbInst_create [block] $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    lappend scan_report [format "%-6d %-16s %6d" $chain $domain [llength $members]]
  }
}
remove_dead_drivers
global_connect

# =============================================================================
# Placement
# =============================================================================

grade_step place_timing
global_placement -timing_driven -density $place_density

# Every west and east bus port gets its own buffer next to its die pin, in
# the side channel.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup

# Timing repair can leave a slew or two just over the limit.
repair_design
grade_step place_repair

detailed_placement
optimize_mirroring
check_placement

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -placement
save_stage place

# The scan ports run at the shift period in sign-off, while this flow times
# them at the core period. Their paths are reported as a group of their own
# so that the functional slack stays visible.
group_path -name scan -from [get_ports {scan_enable test_mode scan_in[*]}]
group_path -name scan -to [get_ports {scan_out[*]}]
write_placement_reports place
report_checks -path_delay max -group_path_count 1 -format end -digits 1 \
  > [stage_report place setup_groups.rpt]

set report [open [stage_report place scan_chains.rpt] w]
puts $report [format "%-6s %-16s %6s" chain domain flops]
puts $report [join $scan_report \n]
close $report

# Channel widths
set partitions [instances_of $partition_master]
set die [[block] getDieArea]
set strip_bottom [microns [$die yMax]]
foreach inst [concat [instances_of $shadow_master] [instances_of $log_master]] {
  set strip_bottom [expr {min($strip_bottom, [microns [[$inst getBBox] yMin]])}]
}
set channels {}
set first [[lindex $partitions 0] getBBox]
lappend channels [list west  [microns [expr {[$first xMin] - [$die xMin]}]]]
lappend channels [list east  [microns [expr {[$die xMax] - [$first xMax]}]]]
lappend channels [list south [microns [expr {[$first yMin] - [$die yMin]}]]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set lower [[lindex $partitions [expr {$index - 1}]] getBBox]
  set upper [[lindex $partitions $index] getBBox]
  lappend channels [list "u_port[expr {$index - 1}]-u_port$index" [microns [expr {[$upper yMin] - [$lower yMax]}]]]
}
set stack_top [microns [[[lindex $partitions end] getBBox] yMax]]
lappend channels [list "u_port3-log_srams" [expr {$strip_bottom - $stack_top}]]

set report [open [stage_report place channels.rpt] w]
puts $report [format "%-24s %10s" channel width_um]
foreach channel $channels {
  puts $report [format "%-24s %10.3f" {*}$channel]
}
close $report

write_mode_reports place
