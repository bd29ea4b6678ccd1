# ============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals and the clock stop at M6, since the top joins the slice from M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the route stops on any overflow left, so
# detailed routing never starts on a congested layout.
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

set groute_setup [worst_slack -max -corner slow]
set groute_hold  [worst_slack -min -corner fast]
puts [format "global route: setup %.1f ps, hold %.1f ps" $groute_setup $groute_hold]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 5
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 \
  -digits 1 > $reports/5_groute_hold.rpt

set groute_setup [worst_slack -max -corner slow]
set groute_hold  [worst_slack -min -corner fast]
set summary [open $reports/5_groute_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $groute_setup]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ps %.1f" $groute_hold]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary [format "cell_area_um2 %.1f" [lcf::cell_area]]
close $summary

write_db $::env(RESULTS)/5_1_grt.odb

# Setup reads worse here than once routed and extracted. A miss of more
# than 20 ps stops the stage, since detailed routing would not recover it.
if {$groute_setup < -20 || $groute_hold < -5} {
  error [format "timing at global route: setup %.1f ps, hold %.1f ps" $groute_setup $groute_hold]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit has no diode cell, so any violation is repaired with bridges.
set antenna_count [check_antennas -report_file $reports/5_route_antenna_groute.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only -ratio_margin 10
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/5_route_drc.rpt -verbose 1

check_antennas -report_file $reports/5_route_antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
