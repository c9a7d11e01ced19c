# =============================================================================
# metrics_cases.tcl
# Bad partition layouts for the rejects targets
# =============================================================================

source flow/common/settings.tcl

set case   $::env(METRICS_CASE)
set output $::env(METRICS_CASE_OUT)
file mkdir [file dirname $output]

switch $case {
  wide_outline {
    # The core is made a quarter taller, as an outline sized for too low a
    # utilization would be.
    read_db $::env(METRICS_CASE_IN)
    set core [[block] getCoreArea]
    set rows [lmap row [[block] getRows] {list [[$row getBBox] yMin] $row}]
    set top [lindex [lsort -integer -index 0 $rows] end 1]
    set site [$top getSite]
    set step [dbu $row_height]
    set count [expr {([$core yMax] - [$core yMin]) / $step / 4}]
    set orient [$top getOrient]
    for {set index 1} {$index <= $count} {incr index} {
      set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
      odb::dbRow_create [block] "ROW_EXTRA_$index" $site [$core xMin] \
        [expr {[[$top getBBox] yMin] + $index * $step}] $orient HORIZONTAL \
        [expr {[$core dx] / [$site getWidth]}] [$site getWidth]
    }
    set die [[block] getDieArea]
    set raise [expr {$count * $step}]
    [block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $raise}]]
    [block] setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $raise}]]
    write_db $output
  }
  slvt_swap {
    # Every cell takes its SLVT twin, as if repair had been free to use
    # SLVT everywhere.
    read_db $::env(METRICS_CASE_IN)
    set swapped 0
    foreach inst [[block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $name {_SL} twin_name]} {
        continue
      }
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
    write_db $output
  }
  hold_margin {
    # Hold repair at the fast corner with a 40 ps margin pads nearly every
    # register input.
    read_views fast
    read_db $::env(METRICS_CASE_IN)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 40 -max_buffer_percent 40
    write_db $output
  }
  slow_leaf {
    # One leaf buffer of the clock tree becomes a delay cell, so its
    # registers see the clock late.
    read_views slow
    read_verilog $::env(METRICS_CASE_IN)
    link_design $::env(DESIGN)
    set leaf ""
    foreach pin [lsort [lmap pin [all_registers -clock_pins] {get_full_name $pin}]] {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match BUF* [get_property $cell ref_name]]} {
          set leaf $cell
          break
        }
      }
      if {$leaf ne ""} {
        break
      }
    }
    if {$leaf eq ""} {
      error "no clock buffer drives a register"
    }
    puts "[get_full_name $leaf] ([get_property $leaf ref_name]) becomes HB1xp67_ASAP7_75t_R"
    replace_cell $leaf HB1xp67_ASAP7_75t_R
    write_verilog $output
  }
  default {
    error "unknown case $case"
  }
}
