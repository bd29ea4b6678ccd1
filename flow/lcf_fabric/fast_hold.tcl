# ============================================================================
# fast_hold.tcl
# Hold repair at FF in a session of that corner alone
# ============================================================================

# Sign-off extracts the clock trunk a few ps slower per stage than this
# flow does, and on the derivative it put the east block's registers 15 ps
# later and the register that the port budgets count from 7 ps earlier at
# FF, so a coprocessor input read +14 ps here and -10 ps at sign-off. This
# stage loads FF alone, as sign-off's hold sessions do, and repairs hold in
# both modes with extra margin on the data inputs.
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)

set reports $::env(REPORTS)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------------
# Modes at FF
# ----------------------------------------------------------------------------
# The coprocessor and AXI4-Lite inputs get a margin of their own: their
# minimum input delays are lowered by port_hold_extra_ps for this repair
# alone, and the constraints themselves are unchanged.
proc widen_port_hold {extra_ps} {
  set count 0
  foreach {ports reference} [list [get_ports {cop_rsp_* cop_req_ready*}] $::core_outside \
                                  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* \
                                              axi_bready axi_arvalid axi_araddr* axi_rready}] $::cfg_outside] {
    set_input_delay {*}$reference -min [expr {-$extra_ps}] $ports
    incr count [llength $ports]
  }
  puts "fast hold: $count input ports held to $extra_ps ps more hold"
}

set after_read {widen_port_hold $port_hold_extra_ps}
if {[info exists hold_reserve_ps]} {
  append after_read {; lcf::reserve_port_hold $hold_reserve_ps}
}
if {[llength $clock_net_derate] > 0} {
  lcf::load_modes_derated $::env(SDC) $::env(SHIFT_SDC) $clock_net_derate $rules \
    {shift_fast FAST_LIB_FILES} $after_read
} else {
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  widen_port_hold $port_hold_extra_ps
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  widen_port_hold $port_hold_extra_ps
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $macro_libs]
}
set scenes {fast shift_fast}
set_scene fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
pnr_hooks::extract $rules
set before_table [lcf::timing_table $scenes "before repair"]
puts $before_table
set before_cells [lcf::cell_snapshot]

set hold_margin 5
set hold_met 1
foreach scene $scenes {
  if {[worst_slack -min -scene $scene] < $hold_margin} {
    set hold_met 0
  }
}
if {$hold_met} {
  puts "fast hold: every scene meets the hold margin, nothing to repair"
} else {
  unset_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
  pnr_hooks::repair_routed $rules 0 $hold_margin [expr {[lcf::limit_violations] > 0}]
  set_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
}
check_placement -verbose

pnr_hooks::extract $rules
set after_table [lcf::timing_table $scenes "after repair"]
puts $after_table
lcf::timing_reports $scenes $reports/5_3_fast_hold

set changes [lcf::write_changes $before_cells [lcf::cell_snapshot] $reports/5_3_fast_hold_changes.rpt]
set summary [open $reports/5_3_fast_hold_summary.txt w]
puts $summary $before_table
puts $summary $after_table
puts $summary "changed cells $changes"
close $summary

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/5_3_fast_hold.odb
write_def $::env(RESULTS)/5_3_fast_hold.def
