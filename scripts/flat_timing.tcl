# ============================================================================
# flat_timing.tcl
# Setup and hold over the flat fabric
# ============================================================================

source [file join [file dirname [info script]] flat_setup.tcl]

set mode $::env(MODE)
set sides $::env(SIDES)

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
set misses 0
foreach side $sides {
  set slack [worst_slack $side]
  set verdict PASS
  if {$slack < 0} {
    set verdict FAIL
    incr misses
  }
  note [format "flat timing: %-7s %-2s %-3s worst slack %9.1f ps  %s" $mode $corner $side $slack $verdict]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach side $sides {
  with_output_to_variable paths \
    [list report_checks -path_delay $side -sort_by_slack -group_path_count 5 -fields {slew capacitance} -digits 1]
  puts $detail $paths
}
close $report
close $detail

if {$misses} {
  exit 1
}
