# ============================================================================
# eco.tcl
# Timing ECO on the routed fabric
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)

set reports $::env(REPORTS)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[llength $clock_net_derate] > 0} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set after_read {}
  if {[info exists hold_reserve_ps]} {
    set after_read {lcf::reserve_port_hold $hold_reserve_ps}
  }
  lcf::load_modes_derated $::env(SDC) $::env(SHIFT_SDC) $clock_net_derate $rules \
    {shift_slow SLOW_LIB_FILES shift_fast FAST_LIB_FILES} $after_read
  set_scene slow
  set scenes {slow fast shift_slow shift_fast}
} else {
  set scenes [lcf::load_modes $::env(SDC) $::env(SHIFT_SDC)]
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

# M8 and M9 carry only supply straps, but extraction needs their resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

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
# The engine nets stay as placed (dont_touch), so hold at the slices'
# engine pins is the slices' own and this repair leaves it alone.
#
# A database that meets both margins in every scene is not routed again,
# because the routed repair reroutes nets with a non-default rule near their
# pins even when it changes no cell (44 nets of revision 2, run 056).
set setup_margin 10
set hold_margin  5
set margins_met [expr {[lcf::limit_violations] == 0}]
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < $setup_margin || [worst_slack -min -scene $scene] < $hold_margin} {
    set margins_met 0
  }
}

if {$margins_met} {
  puts "timing ECO: every scene meets both margins, nothing to repair"
} else {
  unset_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
  pnr_hooks::repair_routed $rules $setup_margin $hold_margin [expr {[lcf::limit_violations] > 0}]
  set_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
}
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
