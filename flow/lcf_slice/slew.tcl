# ============================================================================
# slew.tcl
# Slew ECO on the routed slice, after its timing ECO
# ============================================================================
# A level whose sign-off reads a pin just over the libraries' slew limit,
# where this flow's extraction reads it just under, holds its routed slice
# to a lower limit (SLEW_ECO_PS) in a stage of its own. Only the pins over
# that limit are repaired, so the rest of the layout stays as the timing ECO
# left it.

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source $::env(PNR_HOOKS)
source [file join [file dirname $::env(PNR_HOOKS)] pnr_limits.tcl]

set reports $::env(REPORTS)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set scenes  [lcf::load_modes $::env(SDC) $::env(SHIFT_SDC)]
set_routing_layers -signal M2-M6 -clock M4-M6
set_max_transition $::env(SLEW_ECO_PS) [current_design]

pnr_hooks::extract $rules
set before_table [lcf::timing_table $scenes "before slew repair"]
puts $before_table
set over [lcf::limit_violations]
puts "slew ECO: $over pins over $::env(SLEW_ECO_PS) ps before repair"
report_check_types -max_slew -max_capacitance -violators
set before_cells [lcf::cell_snapshot]

if {$over > 0} {
  pnr_limits::repair $rules
}
check_placement -verbose

pnr_hooks::extract $rules
set after_table [lcf::timing_table $scenes "after slew repair"]
puts $after_table
set left [lcf::limit_violations]
puts "slew ECO: $left pins over $::env(SLEW_ECO_PS) ps after repair"
report_check_types -max_slew -max_capacitance -violators

set changes [lcf::write_changes $before_cells [lcf::cell_snapshot] $reports/5_3_slew_changes.rpt]
set summary [open $reports/5_3_slew_summary.txt w]
puts $summary $before_table
puts $summary $after_table
puts $summary "pins over $::env(SLEW_ECO_PS) ps: $over before, $left after"
puts $summary "changed cells $changes"
close $summary
if {$left > 0} {
  error "slew ECO: $left pins still over $::env(SLEW_ECO_PS) ps"
}

write_db  $::env(RESULTS)/5_3_slew.odb
