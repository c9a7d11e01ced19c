# =============================================================================
# acs_station.sdc
# Station constraints, functional and scan shift
# =============================================================================

# =============================================================================
# Mode
# =============================================================================

# Sign-off names the mode in SIGNOFF_MODE. The implementation flow names none
# and gets func with the test inputs left free, so that the same constraints
# also bring the shift paths under hold repair.

if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode func
}
set hold_test_inputs [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

if {$timing_mode ni {func shift}} {
  error "acs_station.sdc: unknown mode $timing_mode"
}

# =============================================================================
# Revision
# =============================================================================

# The stepping is named like the mode, in REVISION, and is A0 unless named.
# B0 doubles the hold uncertainty and tightens the data transition limit.

if {[info exists ::REVISION]} {
  set revision $::REVISION
} elseif {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
} else {
  set revision A0
}

switch -- $revision {
  A0 {
    set hold_uncertainty    5
    set max_data_transition 160
  }
  B0 {
    set hold_uncertainty    10
    set max_data_transition 110
  }
  default {
    error "acs_station.sdc: unknown revision $revision"
  }
}

# =============================================================================
# Speed grade
# =============================================================================

# The speed grade is named like the revision, in GRADE, and is the A0 clock
# of 1.0625 GHz unless named. The grade g1125 runs the core clock at
# 1.125 GHz and is signed off at the B0 revision's figures. Revision D0,
# a layout of its own like the grade, keeps the A0 clock. The port budgets
# stay in picoseconds at every grade, as the neighbors' delays do not shrink
# with this block's clock.

if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade A0
}

switch -- $grade {
  A0 -
  d0 {
    set grade_period 941.0
  }
  g1125 {
    set grade_period 888.0
  }
  default {
    error "acs_station.sdc: unknown speed grade $grade"
  }
}

# =============================================================================
# Clocks
# =============================================================================

if {$timing_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period $grade_period
}
set apb_period 10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Test mode
# =============================================================================

if {$hold_test_inputs} {
  set test_level [expr {$timing_mode eq "shift" ? 1 : 0}]
  # Sign-off modes hold scan enable and test mode, low in func and high in shift
  set_case_analysis $test_level [get_ports scan_enable]
  set_case_analysis $test_level [get_ports test_mode]
} else {
  # The implementation flow leaves both free, so that the shift paths get
  # hold repair. Their own paths are never timed in a sign-off mode, which
  # holds them constant, so the flow does not buffer them for hold either.
  set_false_path -from [get_ports {scan_enable test_mode}]
}

# =============================================================================
# Electrical limits and derates
# =============================================================================

set_max_transition $max_data_transition [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Port environment
# Timing views are written with writing_timing_model set, and so without the
# driving cells, because a view counts the clock port's driver into every arc.
if {!([info exists ::writing_timing_model] && $::writing_timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The shadow and log macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

if {$timing_mode eq "func"} {
  set ingress_budget 380
  set egress_budget  470
  set drop_budget    420
  set apb_budget     5000
} else {
  set ingress_budget [expr {0.3 * $core_period}]
  set egress_budget  [expr {0.3 * $core_period}]
  set drop_budget    [expr {0.3 * $core_period}]
  set apb_budget     [expr {0.3 * $apb_period}]
}
set core_test_budget [expr {0.3 * $core_period}]
set apb_test_budget  [expr {0.3 * $apb_period}]

# West edge
set ingress_inputs  [get_ports {ingress*_data[*] ingress*_valid}]
set ingress_outputs [get_ports {ingress*_ready}]
set_input_delay  {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_outside -min 0               $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0               $ingress_outputs

# East edge
set egress_inputs  [get_ports {egress*_ready}]
set egress_outputs [get_ports {egress*_data[*] egress*_valid}]
set drop_outputs   [get_ports {drop*_valid[*] drop*_notice[*]}]
set_input_delay  {*}$core_outside -max $egress_budget $egress_inputs
set_input_delay  {*}$core_outside -min 0              $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0              $egress_outputs
set_output_delay {*}$core_outside -max $drop_budget   $drop_outputs
set_output_delay {*}$core_outside -min 0              $drop_outputs

# APB slave and interrupt
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr log_interrupt}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# Scan and test, with chain 35 in the APB domain
set core_scan_inputs  {}
set core_scan_outputs {}
for {set scan_chain 0} {$scan_chain < 35} {incr scan_chain} {
  lappend core_scan_inputs  "scan_in\[$scan_chain\]"
  lappend core_scan_outputs "scan_out\[$scan_chain\]"
}
set core_test_inputs  [get_ports [concat scan_enable test_mode $core_scan_inputs]]
set core_test_outputs [get_ports $core_scan_outputs]
set apb_test_inputs   [get_ports {scan_in[35]}]
set apb_test_outputs  [get_ports {scan_out[35]}]
set_input_delay  {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay  {*}$core_outside -min 0                 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0                 $core_test_outputs
set_input_delay  {*}$apb_outside  -max $apb_test_budget  $apb_test_inputs
set_input_delay  {*}$apb_outside  -min 0                 $apb_test_inputs
set_output_delay {*}$apb_outside  -max $apb_test_budget  $apb_test_outputs
set_output_delay {*}$apb_outside  -min 0                 $apb_test_outputs

# =============================================================================
# Resets
# =============================================================================

# Each ready and valid output falls through a synchronizer's clear and an
# AND, so the falling edge of each reset is timed as a single-cycle path of
# its clock. The timer follows the clear arc only where its preset and clear
# arcs are enabled, which the layout flow leaves off. The chip launches
# rst_n from a flop on clk within 100 ps of the mean clock arrival, and
# apb_presetn from a flop on apb_pclk within 4 ns, which leaves the APB
# reset about 1 ns inside after the 5 ns of apb_pready.
if {$timing_mode eq "func"} {
  set core_reset_budget 100
  set apb_reset_budget  4000
} else {
  set core_reset_budget [expr {0.3 * $core_period}]
  set apb_reset_budget  [expr {0.3 * $apb_period}]
}
set core_reset_input [get_ports rst_n]
set apb_reset_input  [get_ports apb_presetn]
set_input_delay {*}$core_outside -max $core_reset_budget -fall $core_reset_input
set_input_delay {*}$core_outside -min 0                  -fall $core_reset_input
set_input_delay {*}$apb_outside  -max $apb_reset_budget  -fall $apb_reset_input
set_input_delay {*}$apb_outside  -min 0                  -fall $apb_reset_input

# Each release is left to its synchronizers, which may resolve it a cycle
# late, so it is bounded to a cycle of its clock and has no removal check.
# The bound ignores clock latency, so the release's budget is set against
# the ideal clock edge; at the mean arrival the reference's latency would
# count on the launch side alone.
set_input_delay -clock clk       -max $core_reset_budget -rise $core_reset_input
set_input_delay -clock clk       -min 0                  -rise $core_reset_input
set_input_delay -clock apb_pclk  -max $apb_reset_budget  -rise $apb_reset_input
set_input_delay -clock apb_pclk  -min 0                  -rise $apb_reset_input
set_max_delay $core_period -ignore_clock_latency -rise_from $core_reset_input
set_false_path -hold -rise_from $core_reset_input
set_max_delay $apb_period -ignore_clock_latency -rise_from $apb_reset_input
set_false_path -hold -rise_from $apb_reset_input

# =============================================================================
# APB bridge crossings
# =============================================================================

# The bridge passes its request and acknowledge through two-flop synchronizers
# and holds address and data stable until the far side has sampled them, so the
# crossing paths are bounded to one functional core cycle of the grade and
# carry no hold check.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
