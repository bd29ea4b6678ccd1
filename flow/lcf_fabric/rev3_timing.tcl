# ============================================================================
# rev3_timing.tcl
# Timing of the revision 3 layout, as a report only
# ============================================================================

# A metal-only change may add no cell, so this stage repairs nothing. It
# reads the routed edit in both modes at both corners, as the timing ECO
# stage does, and fails wherever that stage would add or resize a cell: a
# slack under its margins or an electrical limit broken. The hold reserve
# is the change's to spend, so the constraints are read as they stand.
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)

set reports $::env(REPORTS)
file delete $reports/5_2_timing_fail.txt
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
lcf::load_modes_derated $::env(SDC) $::env(SHIFT_SDC) $clock_net_derate $rules \
  {shift_slow SLOW_LIB_FILES shift_fast FAST_LIB_FILES}
set_scene slow
set scenes {slow fast shift_slow shift_fast}

pnr_hooks::extract $rules
set table [lcf::timing_table $scenes "revision 3, routed"]
puts $table
lcf::timing_reports $scenes $reports/5_2_timing

# ----------------------------------------------------------------------------
# Margins of the timing ECO stage
# ----------------------------------------------------------------------------
set setup_margin 10
set hold_margin  5
set misses {}
foreach scene $scenes {
  set setup [worst_slack -max -scene $scene]
  set hold  [worst_slack -min -scene $scene]
  if {$setup < $setup_margin} {
    lappend misses [format "%s setup %.1f ps under the %d ps margin" $scene $setup $setup_margin]
  }
  if {$hold < $hold_margin} {
    lappend misses [format "%s hold %.1f ps under the %d ps margin" $scene $hold $hold_margin]
  }
}
set limits [lcf::limit_violations]
if {$limits > 0} {
  lappend misses "$limits slew, capacitance or fanout violations"
}

# The summary that the next stage waits for is written only on a pass.
if {[llength $misses]} {
  set summary [open $reports/5_2_timing_fail.txt w]
  puts $summary $table
  puts $summary "timing report: FAIL, a repair would change cells: [join $misses {; }]"
  close $summary
  error "rev3: a repair would change cells: [join $misses {; }]"
}
set summary [open $::env(RESULTS)/5_2_timing.txt w]
puts $summary $table
puts $summary "timing report: PASS, no repair needed"
close $summary
