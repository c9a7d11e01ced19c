# =============================================================================
# metrics.tcl
# Utilization, threshold mix, hold buffers and channels of a level
# =============================================================================

source flow/common/settings.tcl
source flow/common/reports.tcl
source flow/checks/metrics_verdict.tcl
source flow/$::env(DESIGN)/setup.tcl

# Limits
set utilization_band {44.0 48.0}
set slvt_limit       35.0
set hold_limit       8.0
set channel_limit    12.0

# Hold repair names its buffers hold<n>.
set hold_pattern     {^hold[0-9]+$}

# A DEF needs the kit's views and the partition abstract, a database
# carries its own.
set database $::env(METRICS_DB)
if {[file extension $database] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
puts "metrics of $design from $database"
set scope $design

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Fill and decap are CORE_SPACER in the kit.
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP { return tap }
    ENDCAP*      { return tap }
    CORE_SPACER  { return fill }
  }
  return standard
}

# =============================================================================
# Areas
# =============================================================================

set areas    [dict create macro 0.0 tap 0.0 fill 0.0 standard 0.0]
set unplaced 0
set hold_area  0.0
set hold_count 0
foreach inst [[block] getInsts] {
  set kind [cell_kind $inst]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area $inst]}]
  if {$kind eq "standard" && [regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + [area $inst]}]
    incr hold_count
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area [dict get $areas standard]

puts [format "%-24s %12s" figure value]
puts [format "%-24s %12.1f" core_area_um2 $core_area]
foreach kind {standard macro tap fill} {
  puts [format "%-24s %12.1f" ${kind}_area_um2 [dict get $areas $kind]]
}
puts [format "%-24s %12d" unplaced_instances $unplaced]
puts [format "%-24s %12d" hold_buffers $hold_count]
puts [format "%-24s %12.1f" hold_buffer_area_um2 $hold_area]

# =============================================================================
# Utilization
# =============================================================================

# Only the partition has an outline set by utilization. Unplaced cells
# count for nothing, so a database before placement fails here.
if {$design eq "acs_port"} {
  set used [expr {$cell_area + [dict get $areas macro] + [dict get $areas tap]}]
  set percent [expr {100.0 * $used / $core_area}]
  lassign $utilization_band low high
  set figure [format "%.1f %% of the core area (%.0f of %.0f um2)" $percent $used $core_area]
  if {$percent < $low} {
    append figure ", below the band"
  } elseif {$percent > $high} {
    append figure ", above the band"
  }
  verdict utilization [expr {$percent >= $low && $percent <= $high}] $figure \
    [format "%.0f %% to %.0f %%" $low $high]
}

# =============================================================================
# Threshold mix
# =============================================================================

set mix [threshold_mix]
set standard_cells [tcl::mathop::+ {*}[dict values $mix]]
set slvt_share [expr {100.0 * [dict get $mix SLVT] / max(1, $standard_cells)}]
verdict slvt_share [expr {$standard_cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%.1f %% (%d SLVT of %d cells, %d LVT, %d RVT)" $slvt_share [dict get $mix SLVT] \
    $standard_cells [dict get $mix LVT] [dict get $mix RVT]] \
  [format "%.0f %%" $slvt_limit]

# =============================================================================
# Hold buffers
# =============================================================================

set hold_share [expr {100.0 * $hold_area / max(1e-9, $cell_area)}]
verdict hold_buffers [expr {$cell_area > 0 && $hold_share < $hold_limit}] \
  [format "%.2f %% of the cell area (%d buffers, %.1f of %.1f um2)" $hold_share $hold_count $hold_area $cell_area] \
  [format "under %.0f %%" $hold_limit]

# A revision's own goal on the count, from its setup
if {[info exists hold_count_limit]} {
  verdict hold_buffer_count [expr {$hold_count <= $hold_count_limit}] [format "%d buffers" $hold_count] \
    [format "at most %d" $hold_count_limit]
}

# =============================================================================
# Channels
# =============================================================================

# Plain channels lie between partitions and between a partition and the
# die edge or the strip. The strip begins at the lowest strip macro or logic
# cell above the stack, because its logic may spread down to the partitions.
# Buffers, inverters, taps, ties and fill may stand in a channel.
proc is_channel_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

if {$design eq "acs_station"} {
  set die [[block] getDieArea]
  set partitions {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]

  set widths {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend widths "[$inst getName] west" [microns [expr {[$box xMin] - [$die xMin]}]]
    lappend widths "[$inst getName] east" [microns [expr {[$die xMax] - [$box xMax]}]]
  }
  if {[llength $partitions] > 0} {
    set lowest [lindex $partitions 0]
    set highest [lindex $partitions end]
    lappend widths "[$lowest getName] south" [microns [expr {[[$lowest getBBox] yMin] - [$die yMin]}]]
    foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
      lappend widths "[$lower getName] north" [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    }

    set stack_top [[$highest getBBox] yMax]
    set strip_floor [$die yMax]
    foreach inst [[block] getInsts] {
      if {$inst in $partitions || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $stack_top} {
        continue
      }
      if {[[$inst getMaster] isBlock] || ![is_channel_cell $inst]} {
        set strip_floor [expr {min($strip_floor, [$box yMin])}]
      }
    }
    lappend widths "[$highest getName] north to the strip" [microns [expr {$strip_floor - $stack_top}]]
  }

  set wide {}
  set widest 0.0
  foreach {name width} $widths {
    puts [format "channel %-32s %8.3f um" $name $width]
    set widest [expr {max($widest, $width)}]
    if {$width > $channel_limit} {
      lappend wide [format "%s %.3f um" $name $width]
    }
  }
  set figure [format "%d partitions, %d channels, widest %.3f um" \
    [llength $partitions] [expr {[llength $widths] / 2}] $widest]
  if {[llength $wide] > 0} {
    append figure ", over the limit: [join $wide {, }]"
  }
  verdict channels [expr {[llength $partitions] == 4 && [llength $wide] == 0}] $figure \
    [format "%.0f um" $channel_limit]
}

finish "metrics $design"
