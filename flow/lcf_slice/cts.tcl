# ============================================================================
# cts.tcl
# Clock tree, timing repair after the tree
# ============================================================================

source flow/common/setup.tcl
source flow/common/procs.tcl

set reports $::env(REPORTS)
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The skew limit holds the tree itself to about 10 ps, since the 5% derates
# add some 22 ps more over an insertion of 230 ps at SS. A slightly sharper
# slew aim at the leaves keeps the SRAM clock pins with the registers.
# A layout may fix the sinks a leaf drives (CTS_LEAF_SINKS), where the
# builder's own choice of leaves swings with small moves of the placement.
set leaf_args {}
if {[info exists ::env(CTS_LEAF_SINKS)]} {
  set leaf_args [list -sink_clustering_size $::env(CTS_LEAF_SINKS)]
}

# Clock gates above x2 are kept from the builder. Left free it upsized
# nearly every gate, and the 900 MHz slice took 5,548.6 um2 and 39.68 mW
# against 5,186.2 um2 and 37.91 mW with x2 gates and buffers behind them
# (run 072).
set large_clock_gates {ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}
set_dont_use $large_clock_gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 15 -load_ratio 0.9 {*}$leaf_args
unset_dont_use $large_clock_gates
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The SDC is read again once the tree stands, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
# The delay cells serve hold repair alone. Freed for the earlier repairs,
# they were taken as fanout buffers on setup paths.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 5
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
  -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt

# Latency is reported a corner at a time. Both together give the FF minimum
# against the SS maximum, which is no skew.
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 > $reports/4_cts_latency_$corner.rpt
}

set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min -corner fast]]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary [format "cell_area_um2 %.1f" [lcf::cell_area]]
close $summary

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
write_verilog $::env(RESULTS)/4_cts.v
