# ============================================================================
# final.tcl
# Fabric fill, final checks and extracted timing
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each gap takes the filler of its neighbours' Vt, so SLVT fillers are listed too.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas -report_file $reports/6_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# M8 and M9 carry only supply straps, but extraction needs their resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# Timing sees the extraction only once the SPEF is read back, a corner at a time.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
}

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 1 > $reports/6_final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/6_final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/6_final_electrical.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 > $reports/6_final_latency_$corner.rpt
}

# Slice clock pins and the top's registers, late arrival at SS
proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set total [expr {$total + $arrival}]
  }
  return [format "%.1f %.1f %.1f" $low [expr {$total / max(1, [llength $pins])}] $high]
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_slice_* $name] && ![string match u_clock_root.divided_clk* $name]} {
    lappend register_pins $pin
  }
}

set summary [open $reports/6_final_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_slow_wns_ps %.1f" [worst_slack -min -corner slow]]
puts $summary [format "hold_fast_wns_ps %.1f" [worst_slack -min -corner fast]]
puts $summary [format "hold_fast_tns_ps %.1f" [total_negative_slack -min -corner fast]]
puts $summary "trunk_end_arrival_ps [arrival_range [get_pins clock_h0_*/A]]"
puts $summary "branch_arrival_ps [arrival_range [get_pins clock_h1_*/A]]"
puts $summary "column_arrival_ps [arrival_range [get_pins clock_h2_*/A]]"
puts $summary "slice_clock_arrival_ps [arrival_range [get_pins u_slice_*/core_clk]]"
puts $summary "register_clock_arrival_ps [arrival_range $register_pins]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary [format "cell_area_um2 %.1f" [lcf::cell_area]]
close $summary
