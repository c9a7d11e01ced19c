# =============================================================================
# metrics_verdict.tcl
# Pass and fail lines of the metric checks
# =============================================================================

set targets  0
set failures 0

# Each line names its target and the level, mode or corner that it covers.
set scope    ""

proc verdict {name passed figure limit} {
  incr ::targets
  set result [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts "$result $name ($::scope): $figure, limit $limit"
}

# The closing line is printed here only, so a run that stops early has none
# and the make rules judge it a failure.
proc finish {title} {
  if {$::targets == 0} {
    puts "$title: FAIL (no target judged)"
    exit 1
  }
  if {$::failures > 0} {
    puts "$title: FAIL ($::failures of $::targets targets)"
    exit 1
  }
  puts "$title: PASS ($::targets targets)"
}
