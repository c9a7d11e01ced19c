# =============================================================================
# eco.tcl
# C0 functional patch and repair round on a routed level
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/common/reports.tcl
source flow/b0/b0.tcl
source flow/c0/c0.tcl

# C0 keeps B0's figures, so the constraints are read at REVISION=B0.
if {![info exists ::env(REVISION)] || $::env(REVISION) ne "B0"} {
  error "c0: the stage needs the B0 figures (REVISION=B0)"
}

# Round 1 starts from the routed B0 database, applies the patch, places the
# spares and repairs on estimates. Round 2 starts from round 1 and repairs
# what the new wires cost, on extracted ones.
set round     $::env(C0_ROUND)
set stage_dir $build_dir/c0
set corners   {slow fast}
if {$round == 1} {
  set start_odb  $build_dir/b0/$design.odb
  set start_spef $build_dir/b0/$design.spef
} else {
  set start_odb  $stage_dir/${design}_round1.odb
  set start_spef $stage_dir/${design}_round1.spef
}

# The patch of the level: odb commands and the registers to clock. The top
# has no patch file.
set patch_file  [expr {[info exists ::env(C0_PATCH)] ? $::env(C0_PATCH) : ""}]
set clocks_file [expr {[info exists ::env(C0_CLOCKS)] ? $::env(C0_CLOCKS) : ""}]
set freed_file  [expr {[info exists ::env(C0_FREED)] ? $::env(C0_FREED) : ""}]

# Spares at about 1 % of the level's logic cells, in square bins
set spare_share 0.01
set spare_bin_um 20.0
set spare_tie   TIELOx1_ASAP7_75t_R
set spare_kinds {
  nand NAND2xp5_ASAP7_75t_R
  nor  NOR2xp33_ASAP7_75t_R
  inv  INVx1_ASAP7_75t_R
  mux  AO22x1_ASAP7_75t_R
  and  AND2x2_ASAP7_75t_R
  inv  INVx2_ASAP7_75t_R
  nand NAND2xp5_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}

# Data nets are buffered to 90 % of the 110 ps limit, since sign-off read a
# patch cell's input 1.3 ps over it at 95 %. Setup is
# repaired with 20 ps in hand on estimates in round 1, since the patch's
# wires are not routed yet, and with 15 ps on extracted wires in round 2.
# Flat timing read the patch's path into the ingress ready register 14 ps
# worse than the partition's own timing, so the partition keeps that much.
set long_net_um      40.0
set slew_margin      10
set setup_margin     [expr {$round == 1 ? 20 : 15}]
# B0 left the ungated inputs' windows (idle_cycles into idle_limit) with
# under 8 ps of hold at the fast corner and no more setup than one hold
# buffer takes, so the patch's repair keeps 5 ps of hold in hand.
set c0_hold_margin   5
set c0_hold_options  [expr {[info exists ::env(C0_HOLD_OPTIONS)] ? $::env(C0_HOLD_OPTIONS) : ""}]
set c0_setup_options [expr {[info exists ::env(C0_SETUP_OPTIONS)] ? $::env(C0_SETUP_OPTIONS) : ""}]
set c0_opt_config    [expr {[info exists ::env(C0_OPT_CONFIG)] ? $::env(C0_OPT_CONFIG) : ""}]
set early_clocks     [expr {[info exists ::env(C0_EARLY_CLOCKS)] ? $::env(C0_EARLY_CLOCKS) : ""}]
set late_clocks      [expr {[info exists ::env(C0_LATE_CLOCKS)] ? $::env(C0_LATE_CLOCKS) : ""}]
set kept_inputs      [expr {[info exists ::env(C0_KEPT_INPUTS)] ? $::env(C0_KEPT_INPUTS) : ""}]
set slower_cells     [expr {[info exists ::env(C0_SLOWER_CELLS)] ? $::env(C0_SLOWER_CELLS) : ""}]
set fast_patch       [expr {[info exists ::env(C0_FAST_PATCH)] ? $::env(C0_FAST_PATCH) : 0}]
set downsize_slack   [expr {[info exists ::env(C0_DOWNSIZE_SLACK)] ? $::env(C0_DOWNSIZE_SLACK) : ""}]
set early_leaf_master  BUFx6f_ASAP7_75t_L
set clock_delay_master BUFx2_ASAP7_75t_L

# =============================================================================
# Start database with the B0 constraints
# =============================================================================

read_views $corners
read_db $start_odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
read_constraints

file mkdir $stage_dir
if {$round == 1} {
  write_snapshot $stage_dir/b0_cells.txt [placement_snapshot]
  write_lines $stage_dir/b0_clock_tree.txt [clock_tree_snapshot]
  write_hold_classes [stage_report c0 hold_before.rpt] $eco_hold_margin
}

set frozen [freeze_clock_tree_and_registers]
puts "c0: $frozen clock tree cells, registers, clock gates and macros kept"
set before [placement_snapshot]

# =============================================================================
# Patch
# =============================================================================

if {$round == 1} {
  set dead_before [lmap inst [dead_cells] {$inst getName}]
  set names_before [dict keys $before]
  if {$patch_file ne ""} {
    source $patch_file
  }
  set removed [remove_dead_gates $dead_before]
  write_lines $stage_dir/removed_cells.txt $removed

  set new_cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  set waiting [place_new_cells $new_cells]
  puts "c0: [llength $new_cells] patch cells, [llength $removed] dead cells removed, $waiting placed at the centre"

  # New and re-clocked registers join their RTL clock's nearest leaf.
  set clock_lines {}
  if {$clocks_file ne ""} {
    foreach line [read_lines $clocks_file] {
      if {[string match {#*} $line] || [string trim $line] eq ""} {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      set name   [string map {[ \\[ ] \\]} [lindex $fields 0]]
      set source [lindex $fields 2]
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        error "c0: register $name of the clock list is not in the database"
      }
      lassign [join_clock_leaf $inst $source [expr {![dict exists $before $name]}]] leaf distance
      lappend clock_lines [format "%s %s %s %.1f" $name $source $leaf $distance]
    }
  }
  write_lines [stage_report c0 clock_joins.rpt] $clock_lines

  # A clock buffer whose only sinks moved to another branch is taken out.
  set freed {}
  if {$freed_file ne ""} {
    foreach name [read_lines $freed_file] {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        error "c0: freed clock cell $name is not in the database"
      }
      set output_net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net ne "NULL" && [net_has_loads $output_net]} {
        error "c0: clock cell $name still drives loads"
      }
      lappend freed $name
      set held {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          lappend held $net
          $net setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach net $held {
        if {$net ne $output_net} {
          $net setDoNotTouch 1
        }
      }
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
  }
  puts "c0: [llength $freed] clock cells without sinks removed"

  # Useful skew around the patch's slowest ends, from the partition's
  # settings: an early register gets a leaf buffer of its own, and a late
  # one clock buffers of its own.
  set skew_lines {}
  foreach {pattern levels} $early_clocks {
    foreach inst [registers_matching $pattern] {
      lappend skew_lines "early [split_leaf $inst $early_leaf_master $levels]"
    }
  }
  foreach {pattern count} $late_clocks {
    foreach inst [registers_matching $pattern] {
      lappend skew_lines "late [delay_clock $inst $clock_delay_master $count]"
    }
  }
  write_lines [stage_report c0 useful_skew.rpt] $skew_lines

  # Cells of kept paths that the skew left short of hold take a slower
  # twin of the same footprint.
  set slower_lines {}
  foreach {name master_name} $slower_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "c0: slower cell $name is not in the database"
    }
    lappend slower_lines "$name [[$inst getMaster] getName] $master_name"
    replace_cell $name $master_name
  }
  write_lines [stage_report c0 slower_cells.rpt] $slower_lines

  # New registers go into the chain of their neighbours.
  set new_names [lmap inst $new_cells {$inst getName}]
  set scan_lines {}
  foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_lines "[$inst getName] ahead of [stitch_new_flop $inst $new_names]"
    }
  }
  write_lines [stage_report c0 scan_joins.rpt] $scan_lines
  set joins {}
  foreach line $scan_lines {
    lassign [split $line " "] flop - - ahead_of
    lappend joins $flop $ahead_of
  }
  if {[file exists $build_dir/place/reports/scan_order.txt]} {
    update_scan_reports $build_dir/place/reports/scan_order.txt $build_dir/place/reports/scan_chains.rpt \
      [stage_report c0 scan_order.txt] [stage_report c0 scan_chains.rpt] $joins
  }

  # Spares, counted on the level's logic cells after the patch
  set logic_cells 0
  foreach inst [[block] getInsts] {
    if {[is_logic_cell $inst]} {
      incr logic_cells
    }
  }
  set spare_count [expr {int(round($spare_share * $logic_cells))}]
  set spares [place_spares $spare_count $spare_kinds $spare_bin_um $spare_tie]
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  puts "c0: $spare_count spares and their ties ([llength $spares] cells) for $logic_cells logic cells"
}

# =============================================================================
# Repair
# =============================================================================

# B0 left the idle_cycles inputs' windows with under 8 ps of hold at FF and
# no more setup than one hold buffer takes, and the patch does not touch
# them, so their paths stay as B0 built them.
foreach pattern $kept_inputs {
  puts "c0: [llength [hold_input_paths $pattern]] nets held from $pattern"
}

remove_fillers

# On extracted wires, cells with setup slack to spare take the next smaller
# drive in place, to give back the area of the patch and the spares. Cells
# that then keep under 25 ps of slack or break the transition limit get
# their masters back. Every net of a resized cell is routed again, so a
# cell whose input comes from a driver with under 15 ps of slack keeps its
# size, since B0's thin table_data paths lost 1.2 ps when their nets were
# rerouted. The router also lengthened some output nets, one from a kept
# BUFx2 by 28 ps to 116 ps, so the smaller drive stays only under 75 ps.
if {$round == 2 && $downsize_slack ne ""} {
  source flow/d0/acs_port/downsize.tcl
  set downsized [downsize_cells $downsize_slack 66]
  set candidates [expr {[llength $downsized] / 2}]
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [restore_cells $downsized 25 [stage_report c0 downsize_slew.rpt]] downsized restored
    if {$restored == 0} {
      break
    }
  }
  set kept {}
  foreach {inst master} $downsized {
    if {[output_slew $inst] > 75.0 || [input_driver_slack $inst] < 15.0} {
      $inst swapMaster $master
    } else {
      lappend kept $inst $master
    }
  }
  set downsized $kept
  puts [format "c0: %d of %d cells downsized in place, %.1f um2 less" \
    [expr {[llength $downsized] / 2}] $candidates [area_given_back $downsized]]
  set in_place [dict create]
  foreach {inst master} $downsized {
    dict set in_place $inst [[$inst getMaster] getName]
  }
} else {
  set in_place [dict create]
}

global_route -start_incremental

if {$c0_opt_config ne ""} {
  set_opt_config {*}$c0_opt_config
}
repair_design -slew_margin $slew_margin

# On extracted wires, patch cells on paths under the setup margin take
# their SLVT twins before repair, since repair kept the cone's RVT cells on
# the long egress_ready paths.
if {$round == 2 && $fast_patch} {
  set fast_lines [speed_up_patch_cells c0_eco_* $setup_margin]
  write_lines [stage_report c0 fast_patch_cells.rpt] $fast_lines
  puts "c0: [llength $fast_lines] patch cells given their SLVT twins"
}
repair_timing -hold -hold_margin $c0_hold_margin {*}$hold_repair_options {*}$c0_hold_options
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
  {*}$c0_setup_options

# Only new and resized cells move, but a cell downsized in place stays
# there unless repair resized it again.
set restore [lock_unchanged $before]
dict for {inst master} $in_place {
  if {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend restore $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
restore_status $restore
restore_status $::frozen_status
check_placement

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
puts "c0 round $round: [llength $changed] cells changed, [llength $torn] nets to route again"

# =============================================================================
# Routing
# =============================================================================

global_route -end_incremental -congestion_report_file [stage_report c0 congestion_$round.rpt]
filler_placement $filler_cells
global_connect
detailed_route -output_drc [stage_report c0 drc_$round.rpt] -verbose 0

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
# Patch figures
# =============================================================================

set b0_cells [read_snapshot $stage_dir/b0_cells.txt]
set start_cells 0
set removed 0
dict for {name entry} $b0_cells {
  if {[lindex $entry 0] in $filler_cells} {
    continue
  }
  incr start_cells
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
}

set added   0
set spares  0
set resized 0
set moved   0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $b0_cells $name]} {
    if {![is_filler [$inst getMaster]]} {
      incr added
      if {[string match spare_* $name]} {
        incr spares
      }
    }
    continue
  }
  lassign [dict get $b0_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master && ![is_filler [$inst getMaster]]} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set moved_pct [expr {100.0 * $moved / max(1, $start_cells)}]

set faults {}
if {$moved_pct > 2.0} {
  lappend faults [format "%.2f %% of the B0 cells moved, over 2 %%" $moved_pct]
}

set changes [open [stage_report c0 changes.rpt] w]
puts $changes [format "%-24s %10s" figure value]
puts $changes [format "%-24s %10d" start_cells   $start_cells]
puts $changes [format "%-24s %10d" cells_added   $added]
puts $changes [format "%-24s %10d" spare_cells   $spares]
puts $changes [format "%-24s %10d" cells_resized $resized]
puts $changes [format "%-24s %10d" cells_moved   $moved]
puts $changes [format "%-24s %10.2f" cells_moved_pct $moved_pct]
puts $changes [format "%-24s %10d" cells_removed $removed]
puts $changes [format "%-24s %10d" nets_rerouted [llength $rerouted]]
close $changes

# The clock tree against B0's, line by line: only the joined registers'
# leaves may differ.
set tree_before [read_lines $stage_dir/b0_clock_tree.txt]
set tree_after  [clock_tree_snapshot]
set tree_lines {}
foreach line $tree_before {
  if {$line ni $tree_after} {
    lappend tree_lines "- $line"
  }
}
foreach line $tree_after {
  if {$line ni $tree_before} {
    lappend tree_lines "+ $line"
  }
}
write_lines [stage_report c0 clock_tree_changes.rpt] $tree_lines

# =============================================================================
# Results
# =============================================================================

save_stage c0
write_verilog $stage_dir/$design.v

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$design.spef
}
read_constraints
write_hold_classes       [stage_report c0 hold_after.rpt] $eco_hold_margin
write_transition_classes [stage_report c0 transition_after.rpt] $long_net_um
write_placement_reports c0
write_hold_reports c0
write_mode_reports c0

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  write_sdc $stage_dir/${design}_$mode.sdc
}

foreach bterm [[block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $stage_dir/${design}_equivalence.v

if {[llength $faults] > 0} {
  error "c0 $design: [join $faults {, }]"
}
