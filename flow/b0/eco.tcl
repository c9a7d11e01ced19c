# =============================================================================
# eco.tcl
# B0 repair round on a routed level
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/common/reports.tcl
source flow/b0/b0.tcl

if {![info exists ::env(REVISION)] || $::env(REVISION) ne "B0"} {
  error "b0: the stage needs REVISION=B0"
}

# Round 1 starts from the routed A0 database and works on its wires, with
# estimates on the nets that it changes. Round 2 starts from round 1 and
# repairs what the new wires cost, on extracted ones. Each round is a session
# of its own, because the database is saved before extraction.
set round     $::env(B0_ROUND)
set stage_dir $build_dir/b0
set corners   {slow fast}
if {$round == 1} {
  set start_odb  $build_dir/final/$design.odb
  set start_spef $build_dir/final/$design.spef
} else {
  set start_odb  $stage_dir/${design}_round1.odb
  set start_spef $stage_dir/${design}_round1.spef
}

# Nets at least this long count as long nets in the transition report.
set long_net_um 40.0

# Data nets are buffered to 95 % of the 110 ps limit, as sign-off's
# extraction read the worst A0 net within a picosecond of the flow's.
set b0_slew_margin 5

# Setup is repaired to a few picoseconds over zero, as the changed nets are
# only estimated until they are routed.
set b0_setup_margin 3

# Options of the repair that only the layout tool's make include names.
# They keep the logic cones and leave unchanged cells where they stand.
set b0_hold_options  [expr {[info exists ::env(B0_HOLD_OPTIONS)] ? $::env(B0_HOLD_OPTIONS) : ""}]
set b0_setup_options [expr {[info exists ::env(B0_SETUP_OPTIONS)] ? $::env(B0_SETUP_OPTIONS) : ""}]

# =============================================================================
# Start database with the B0 constraints
# =============================================================================

read_views $corners
read_db $start_odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each corner reads the SPEF of its own, as one read leaves the fast corner's
# hold a few picoseconds off. The constraints follow the SPEF, as in
# sign-off, because the port budgets count from a mean clock arrival that
# the wires move. Read before it, the boundary registers' hold came out
# 3 ps better than sign-off's.
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
read_constraints

file mkdir $stage_dir
if {$round == 1} {
  # The A0 netlist without physical cells is the golden side of the proof
  # between the steppings.
  write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $stage_dir/${design}_a0.v
  write_hold_classes       [stage_report b0 hold_before.rpt] $eco_hold_margin
  write_transition_classes [stage_report b0 transition_before.rpt] $long_net_um
  write_snapshot $stage_dir/a0_cells.txt [placement_snapshot]
  write_lines $stage_dir/a0_clock_tree.txt [clock_tree_snapshot]
}

# =============================================================================
# Frozen objects
# =============================================================================

set frozen [freeze_clock_tree_and_registers]
puts "b0: $frozen clock tree cells, registers, clock gates and macros kept"
set before [placement_snapshot]

# =============================================================================
# Drivers of long wires
# =============================================================================

# On the top's M7 wires across a partition, sign-off read far-end
# transitions about 1.5 times those of the flow (118 ps against 77 ps on a
# 120 um net), and no cell can go between their repeaters. Where the flow
# already reads over 55 % of the limit on such a net, its buffer takes the
# strongest drive, which leaves less of the transition to the wire. Each
# round looks again after its repair, which can size a load up behind such
# a net or split one with a weak buffer.
set strong_net_um     100.0
set strong_slew_share 0.55
set slew_limit        110.0
set strong_buffer     BUFx24_ASAP7_75t_SL
if {[string match {*M7*} $signal_layers]} {
  set strengthened [strengthen_long_net_drivers $strong_net_um $strong_slew_share $slew_limit $strong_buffer]
  puts "b0: $strengthened drivers of long nets take $strong_buffer"
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
global_route -start_incremental

repair_design -slew_margin $b0_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options {*}$b0_hold_options
repair_timing -setup -setup_margin $b0_setup_margin -skip_last_gasp -skip_buffer_removal \
  {*}$b0_setup_options
if {[string match {*M7*} $signal_layers]} {
  set strengthened [strengthen_long_net_drivers $strong_net_um $strong_slew_share $slew_limit $strong_buffer]
  puts "b0: $strengthened drivers of long nets take $strong_buffer after the repair"
}

# Only new and resized cells move.
set restore [lock_unchanged $before]
detailed_placement
restore_status $restore
restore_status $::frozen_status
check_placement

# Wires of every net on a new, resized or moved cell are taken out, so that
# the incremental route connects them again.
set changed [changed_instances $before]
set torn {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend torn [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set torn [lsort -unique $torn]
puts "b0 round $round: [llength $changed] cells changed, [llength $torn] nets to route again"

# =============================================================================
# Routing
# =============================================================================

global_route -end_incremental -congestion_report_file [stage_report b0 congestion_$round.rpt]
filler_placement $filler_cells
global_connect
detailed_route -output_drc [stage_report b0 drc_$round.rpt] -verbose 0

# The nets routed again in both rounds are counted together.
set rerouted_file $stage_dir/rerouted_nets.txt
if {$round == 1} {
  set rerouted $torn
} else {
  set rerouted [concat [read_lines $rerouted_file] $torn]
}
set rerouted [lsort -unique $rerouted]
write_lines $rerouted_file $rerouted

if {$round == 1} {
  write_db $stage_dir/${design}_round1.odb
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $stage_dir/${design}_round1.spef
  exit
}

# =============================================================================
# Frozen checks
# =============================================================================

set a0_cells [read_snapshot $stage_dir/a0_cells.txt]
set start_cells 0
set removed 0
dict for {name entry} $a0_cells {
  if {[lindex $entry 0] in $filler_cells} {
    continue
  }
  incr start_cells
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
}

set added   0
set resized 0
set moved   0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $a0_cells $name]} {
    if {![is_filler [$inst getMaster]]} {
      incr added
    }
    continue
  }
  lassign [dict get $a0_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master && ![is_filler [$inst getMaster]]} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set moved_pct [expr {100.0 * $moved / max(1, $start_cells)}]

set faults {}
if {[clock_tree_snapshot] ne [read_lines $stage_dir/a0_clock_tree.txt]} {
  lappend faults "the clock tree differs from A0"
}
if {$moved_pct > 2.0} {
  lappend faults [format "%.2f %% of the A0 cells moved, over 2 %%" $moved_pct]
}

set changes [open [stage_report b0 changes.rpt] w]
puts $changes [format "%-24s %10s" figure value]
puts $changes [format "%-24s %10d" start_cells   $start_cells]
puts $changes [format "%-24s %10d" cells_added   $added]
puts $changes [format "%-24s %10d" cells_resized $resized]
puts $changes [format "%-24s %10d" cells_moved   $moved]
puts $changes [format "%-24s %10.2f" cells_moved_pct $moved_pct]
puts $changes [format "%-24s %10d" cells_removed $removed]
puts $changes [format "%-24s %10d" nets_rerouted [llength $rerouted]]
close $changes

# =============================================================================
# Results
# =============================================================================

save_stage b0
write_verilog $stage_dir/$design.v

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$design.spef
}
read_constraints
write_hold_classes       [stage_report b0 hold_after.rpt] $eco_hold_margin
write_transition_classes [stage_report b0 transition_after.rpt] $long_net_um
write_placement_reports b0
write_hold_reports b0
write_mode_reports b0

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  write_sdc $stage_dir/${design}_$mode.sdc
}

# The equivalence netlist leaves out the scan outputs, which the RTL ties
# low, and the physical cells, which have no function.
foreach bterm [[block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $stage_dir/${design}_equivalence.v

if {[llength $faults] > 0} {
  error "b0 $design: [join $faults {, }]"
}
