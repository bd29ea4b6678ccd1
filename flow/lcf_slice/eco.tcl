# ============================================================================
# eco.tcl
# Timing ECO on the routed slice
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source $::env(PNR_HOOKS)

set reports $::env(REPORTS)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set scenes  [lcf::load_modes $::env(SDC) $::env(SHIFT_SDC)]
set_routing_layers -signal M2-M6 -clock M4-M6

# A layout may hold slews under a limit of its own (SLEW_LIMIT_PS), below
# the libraries', where sign-off's extraction reads a pin just over them.
if {[info exists ::env(SLEW_LIMIT_PS)]} {
  set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
}

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------
pnr_hooks::extract $rules
set before_table [lcf::timing_table $scenes "before repair"]
puts $before_table
lcf::timing_reports $scenes $reports/5_2_eco_before
set before_cells [lcf::cell_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Extraction puts the SRAM inputs and scan ports up to 15 ps under hold at
# FF, against a small pass at global route. The repair routes each round
# incrementally and undoes a round that loses.
pnr_hooks::repair_routed $rules 10 5 [expr {[lcf::limit_violations] > 0}]
check_placement -verbose
check_antennas -report_file $reports/5_2_eco_antenna.rpt

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------
pnr_hooks::extract $rules
set after_table [lcf::timing_table $scenes "after repair"]
puts $after_table
lcf::timing_reports $scenes $reports/5_2_eco

set changes [lcf::write_changes $before_cells [lcf::cell_snapshot] $reports/5_2_eco_changes.rpt]
set summary [open $reports/5_2_eco_summary.txt w]
puts $summary $before_table
puts $summary $after_table
puts $summary "changed cells $changes"
close $summary

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/5_2_eco.odb
write_def $::env(RESULTS)/5_2_eco.def
