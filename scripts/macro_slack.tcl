# ============================================================================
# macro_slack.tcl
# Setup slack into and out of the line-buffer banks
# ============================================================================

set_thread_count $::env(THREADS)

foreach file [concat $::env(LIB_FILES) $::env(INPUT_DB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "macro slack: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------
define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC's port budgets follow the tree's mean arrival once this is set, as
# in sign-off. Its own derate doubles the cell derate of the SRAMs.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Bank 2 * pair + half, as the line buffer numbers them
set banks {}
foreach pair {0 1} {
  foreach half {0 1} {
    set name "u_line_buffer.g_pair\\\[$pair\\\].g_bank\\\[$half\\\].u_bank.u_macro"
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "macro slack: no single instance $name"
    }
    lappend banks [expr {2 * $pair + $half}] $cell
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
set detail [open $::env(REPORT).paths w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc path_summary {args} {
  with_output_to_variable paths [list report_checks -path_delay max -fields {slew capacitance} {*}$args -digits 1]
  puts $::detail $paths
  if {![regexp {Startpoint: (\S+)} $paths -> start]
      || ![regexp {Endpoint: (\S+)} $paths -> end]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $paths -> slack]} {
    error "macro slack: no path for report_checks $args"
  }
  return [list $slack $start $end]
}

note "macro slack: $::env(CORNER), [file tail $::env(INPUT_DB)], parasitics $::env(SPEF)"
note [format "%-4s  %-4s  %9s  %-60s  %s" bank side "slack ps" startpoint endpoint]
foreach {bank cell} $banks {
  foreach side {out in} {
    set ends [expr {$side eq "out" ? [list -from $cell] : [list -to $cell]}]
    lassign [path_summary {*}$ends] slack start end
    note [format "%-4s  %-4s  %9.1f  %-60s  %s" $bank $side $slack $start $end]
  }
}

close $report
close $detail
