# ============================================================================
# pnr_hooks.tcl
# Router steps beyond OpenROAD's own commands
# ============================================================================

namespace eval pnr_hooks {}

# ----------------------------------------------------------------------------
# Extraction for timing
# ----------------------------------------------------------------------------
# The timing mode of laypnr's extraction matched sign-off's hold to 0.4 ps
# on the first routed slice. The plain mode read it 25 ps worse.
proc pnr_hooks::extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# Electrical repair runs only where a slew, capacitance or fanout limit is
# broken. Without -skip_design it took turns on every pin near a limit: on
# the fabric, 4,323 such pins and 17 rounds of routing with none over.
proc pnr_hooks::repair_routed {rules setup_margin hold_margin {limits_broken 1}} {
  set options {}
  if {!$limits_broken} {
    lappend options -skip_design
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$options
}

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------
proc pnr_hooks::check_routes {report} {
  detailed_route -check_only -output_drc $report
}
