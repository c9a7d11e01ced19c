# =============================================================================
# floorplan_check.tcl
# Floorplan, scan and layer targets of a placed level
# =============================================================================

source flow/common/settings.tcl
source flow/$::env(DESIGN)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set failures 0
proc verdict {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr ::failures
  puts "FAIL $name: [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "     $fault"
  }
}

set partition [expr {$design eq "acs_port"}]
set die [[block] getDieArea]
set macros {}
set cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# =============================================================================
# Outline
# =============================================================================

# The outline is frozen in the level's settings.
set faults {}
set die_size [list [microns [$die dx]] [microns [$die dy]]]
if {abs([lindex $die_size 0] - $die_width) > 1e-3 || abs([lindex $die_size 1] - $die_height) > 1e-3} {
  lappend faults [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" {*}$die_size $die_width $die_height]
}
verdict outline $faults [format "die %.3f x %.3f um (%.0f um2)" {*}$die_size [expr [join $die_size *]]]

# =============================================================================
# Utilization and channels
# =============================================================================

if {$partition} {
  # The 46% target includes the clock tree and repair, which add up to 15%
  # of the logic after placement, so the placed figure may lie 5 points
  # either side of it.
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [[block] getCoreArea]
  set percent [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
  set faults {}
  if {abs($percent - 46.0) > 5.0} {
    lappend faults [format "%.1f%% of the core, outside 41%% to 51%%" $percent]
  }
  verdict utilization $faults [format "%.1f%% of the core" $percent]
} else {
  # Channels between partitions and between partitions and the die edges
  set blocks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend blocks $inst
    }
  }
  set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $blocks]
  set widths {}
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend widths "[$inst getName] west" [microns [expr {[$box xMin] - [$die xMin]}]]
    lappend widths "[$inst getName] east" [microns [expr {[$die xMax] - [$box xMax]}]]
  }
  lappend widths "[[lindex $blocks 0] getName] south" [microns [expr {[[[lindex $blocks 0] getBBox] yMin] - [$die yMin]}]]
  foreach lower [lrange $blocks 0 end-1] upper [lrange $blocks 1 end] {
    lappend widths "[$lower getName] north" [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  }
  set faults {}
  set widest 0.0
  foreach {name width} $widths {
    set widest [expr {max($widest, $width)}]
    if {$width > 12.0} {
      lappend faults [format "%s channel is %.3f um wide" $name $width]
    }
  }
  verdict channels $faults [format "%d channels, widest %.3f um" [expr {[llength $widths] / 2}] $widest]
}

# =============================================================================
# Keep-outs and orientation
# =============================================================================

set halo [dbu [expr {$partition ? $replica_halo : $macro_halo}]]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend faults "[$inst getName] lies within [microns $halo] um of [$macro getName]"
    }
  }
}
verdict keepout $faults "[llength $macros] macros clear by [microns $halo] um"

# Replica, shadow and log SRAM pairs are back to back in R0 and MY, never
# turned. Partitions stay in R0 so that their north pins face the strip.
set faults {}
set count [dict create]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set allowed [expr {$master eq "acs_port" ? {R0} : {R0 MY}}]
  if {$orient ni $allowed} {
    lappend faults "[$macro getName] ($master) is $orient"
  }
  dict incr count "$master $orient"
}
foreach master [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]] {
  if {$master eq "acs_port"} {
    continue
  }
  set plain    [expr {[dict exists $count "$master R0"] ? [dict get $count "$master R0"] : 0}]
  set mirrored [expr {[dict exists $count "$master MY"] ? [dict get $count "$master MY"] : 0}]
  if {$plain != $mirrored} {
    lappend faults "$master has $plain in R0 and $mirrored in MY, not back-to-back pairs"
  }
}
verdict orientation $faults [join [lmap {key value} $count {format "%s: %d" $key $value}] ", "]

# =============================================================================
# Pin sides
# =============================================================================

set faults {}
set blocks [dict create]
foreach macro $macros {
  dict set blocks [$macro getName] [$macro getBBox]
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  switch -regexp -matchvar match -- $name {
    {^ingress(\d?)}      { set expected west }
    {^(?:egress|drop)(\d?)} { set expected east }
    default              { set expected north }
  }
  if {$side ne $expected} {
    lappend faults "$name is on the $side edge, not $expected"
    continue
  }

  # At the top, a bus pin lies level with the partition that it feeds.
  set port [lindex $match 1]
  if {!$partition && $port ne "" && [dict exists $blocks "u_port$port"]} {
    set span [dict get $blocks "u_port$port"]
    if {[$box yMin] < [$span yMin] || [$box yMax] > [$span yMax]} {
      lappend faults "$name lies outside the height of u_port$port"
    }
  }
}
verdict pin_sides $faults "[llength [[block] getBTerms]] pins"

# =============================================================================
# Taps
# =============================================================================

# Every cell lies within 30 um of a tap along both of its wells, in its own
# row or in the rows above and below. A row with no tap at all is reported
# on its own.
set tap_limit [dbu 30.0]
set row_step [dbu $row_height]
set taps [dict create]
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
proc tap_near {y x {reach ""}} {
  if {$reach eq ""} {
    set reach $::tap_limit
  }
  if {![dict exists $::taps $y]} {
    return 0
  }
  set xs [dict get $::taps $y]
  set index [lsearch -integer -sorted -bisect $xs $x]
  foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
    if {$candidate ne "" && abs($candidate - $x) <= $reach} {
      return 1
    }
  }
  return 0
}

set faults {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set reach [expr {([$box xMax] - [$box xMin]) / 2}]
  if {![tap_near [$box yMin] $middle $reach]} {
    lappend faults "row [$row getName] has no tap"
  }
}
set far 0
foreach inst $cells {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[tap_near $y $x]} {
    continue
  }
  if {[tap_near [expr {$y - $row_step}] $x] && [tap_near [expr {$y + $row_step}] $x]} {
    continue
  }
  incr far
  if {$far <= 10} {
    lappend faults "[$inst getName] is over 30 um from a tap"
  }
}
if {$far > 10} {
  lappend faults "[expr {$far - 10}] more cells over 30 um from a tap"
}
verdict taps $faults "[llength [[block] getRows]] rows, each with a tap"

# =============================================================================
# Scan chains
# =============================================================================

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Any cell of one signal input and one output passes a scan path on:
# buffers, inverters and the clock inverters that repair also uses.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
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

# Scan stops that a net reaches through buffers and inverters: scan inputs
# of flops and partitions, and scan outputs.
proc scan_stops {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stops [list block $inst $pin]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# Source of a clock pin through repeaters and clock gates, with its edge
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] [expr {$inverted ? {fall} : {rise}}]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "unknown"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $driver]} {
      return "unknown"
    }
    if {[string match *INV* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "unknown"
}

# Walks one chain from its scan input to the scan output of the same
# number, through flops and partition chains.
set visited [dict create]
proc walk_chain {chain} {
  set faults {}
  set domains {}
  set flops 0
  set bterm [[block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list [list "chain $chain: scan_in\[$chain\] is not connected"] {} 0]
  }
  set net [$bterm getNet]
  while 1 {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      return [list [list "chain $chain: [llength $stops] scan stops after [$net getName]"] $domains $flops]
    }
    lassign [lindex $stops 0] kind object pin
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends at $object"
        }
        return [list $faults $domains $flops]
      }
      block {
        set expected [expr {$chain % $::partition_chains}]
        if {"[$object getName]" ne "u_port[expr {$chain / $::partition_chains}]" || $pin ne "scan_in\[$expected\]"} {
          lappend faults "chain $chain enters [$object getName]/$pin"
        }
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      flop {
        if {[dict exists $::visited $object]} {
          return [list [list "chain $chain: [$object getName] is on two chains or a loop"] $domains $flops]
        }
        dict set ::visited $object $chain
        incr flops
        lappend domains [clock_source [$object findITerm CLK]]
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
          set output [$object findITerm Q]
        }
        set net [$output getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list [list "chain $chain: open after [$object getName]"] $domains $flops]
    }
  }
}

if {$partition} {
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains $chain {}
  }
} else {
  set chains {}
  for {set chain 0} {$chain < 4 * $partition_chains} {incr chain} {
    lappend chains $chain {}
  }
  dict for {domain numbers} $top_chains {
    foreach chain $numbers {
      lappend chains $chain $domain
    }
  }
}

set faults {}
set summary {}
foreach {chain domain} $chains {
  lassign [walk_chain $chain] chain_faults domains flops
  set faults [concat $faults $chain_faults]
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    lappend faults "chain $chain mixes [join $domains {, }]"
  } elseif {$domain ne "" && $flops > 0 && $domains ne [list $domain]} {
    lappend faults "chain $chain is in $domains, not $domain"
  }
  if {$flops > 0} {
    lappend summary $flops
  }
}
# Spare flops have every input tied and join a chain only when an ECO uses
# them, so they are not counted.
set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    if {![dict exists $visited $inst]} {
      lappend faults "[$inst getName] is on no chain"
    }
  }
}
if {[llength $faults] > 20} {
  set faults [concat [lrange $faults 0 18] [list "[expr {[llength $faults] - 19}] more"]]
}
verdict scan_chains $faults "[expr {[llength $chains] / 2}] chains, $scan_flops flops here ([join $summary /])"

# =============================================================================
# Clock gates
# =============================================================================

# Port that drives a pin through repeaters, or "" for any other source or an
# inverted one
proc repeated_port {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    if {[string match *INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set next "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

# A gate whose test enable is not scan_enable passes no shift edge while
# its functional enable, driven by shifting flops, is low.
set faults {}
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {[repeated_port [$inst findITerm SE]] ne "scan_enable"} {
    lappend faults "[$inst getName]: test enable is not on scan_enable"
  }
}
verdict clock_gates $faults "$gates gates, each with its test enable on scan_enable"

# =============================================================================
# Routing layers
# =============================================================================

# The limit is the specification's top routing layer for the level.
set limits [read [set channel [open signoff/$design.limits.toml]]]
close $channel
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  error "no top_layer in signoff/$design.limits.toml"
}
set tech [ord::get_db_tech]
set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
proc above {layer} {
  return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::ceiling}]
}

set faults {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest [lindex [split $range -] end]
  if {$highest ne $top_layer} {
    lappend faults "$name of the flow end at $highest, not $top_layer"
  }
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above [$box getTechLayer]]} {
        lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[above $layer]} {
        lappend faults "supply [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers $faults "flow and design end at $top_layer"

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "floorplan check $design: FAIL ($failures of 7 targets)"
  exit 1
}
puts "floorplan check $design: PASS"
