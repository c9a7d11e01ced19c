# =============================================================================
# settings.tcl
# Shared layout settings and stage helpers
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)

# -----------------------------------------------------------------------------
# Cells and layers
# -----------------------------------------------------------------------------
set site_name       asap7sc7p5t
set row_height      0.270
set site_width      0.054
set tap_master      TAPCELL_ASAP7_75t_L
set scan_buffer     BUFx2_ASAP7_75t_L
set signal_layers   M2-M6
set clock_layers    M4-M6
set supply_nets     {VDD VSS}

# Taps every 25 um keep every cell centre within the kit's 30 um of a tap.
set tap_distance    25.0

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Options of the hold repair that only the layout tool's make include names.
# They keep the repair to the ends under the margin, which is set from the
# measured gap between the flow's hold slack and sign-off's.
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# A speed grade (GRADE, none for A0) keeps its settings and its extra steps
# in a folder of its own, flow/GRADE/LEVEL/, so that the A0 and B0 layouts
# never read them. Each stage names the points where a grade may add a
# step; a missing file adds none.
proc grade_name {} {
  if {[info exists ::env(GRADE)]} {
    return $::env(GRADE)
  }
  return ""
}

# $(grade_step STEP) sources flow/GRADE/LEVEL/STEP.tcl at the top level and
# returns 1 where the grade has that step.
proc grade_step {step} {
  set grade [grade_name]
  if {$grade eq ""} {
    return 0
  }
  set file flow/$grade/$::env(DESIGN)/$step.tcl
  if {![file exists $file]} {
    return 0
  }
  puts "grade $grade: $file"
  uplevel #0 [list source $file]
  return 1
}

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------

# Reads the kit views of one corner, or of several as named corners for
# repair. Written views always come from a session of one corner, as a session
# with several mixes their clock latencies.
proc read_views {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $::env([string toupper $corners]_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc load_stage {stage {corners slow}} {
  read_views $corners
  read_db $::build_dir/$stage/$::env(DESIGN).odb
  read_constraints
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db  $::build_dir/$stage/$::env(DESIGN).odb
  write_def $::build_dir/$stage/$::env(DESIGN).def
}

proc stage_report {stage name} {
  file mkdir $::build_dir/$stage/reports
  return $::build_dir/$stage/reports/$name
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Instances of a master, sorted by name so that every run places them alike.
proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {first second} {
  string compare -nocase [$first getName] [$second getName]
}

# Ports of one bus or scalar, lowest bit first.
proc ports_in_order {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}

# Master and location of every cell, to find what a repair changed.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc changed_instances {snapshot} {
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Register clock pins below a clock net, through the tree's buffers and the
# clock gates.
proc leaf_clock_pins {net} {
  set pins {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Centre of an instance pin, in database units.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
