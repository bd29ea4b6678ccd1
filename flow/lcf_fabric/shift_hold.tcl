# ============================================================================
# shift_hold.tcl
# Fabric hold repair under the shift constraints
# ============================================================================

# In shift mode the bypass mux clocks the cfg_clk registers from core_clk,
# about 90 ps after the core_clk registers beside them, while the clock
# tree stage repairs hold against the divided clock alone. Paths from
# core_clk registers into cfg_clk registers, the scan paths among them,
# get their hold repair here. Setup at the 10 ns shift clock needs none.
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/lcf_fabric/settings.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_wire_rc -clock -layer $CLOCK_RC_LAYER
estimate_parasitics -placement

puts "shift mode, before repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_1_shift_hold_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift mode, after repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_1_shift_hold.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $::env(RESULTS)/4_1_shift_hold.odb
