# ============================================================================
# path_classes.tcl
# Failing endpoints and worst slack by path class
# ============================================================================

source flow/common/setup.tcl

set level  $::env(LEVEL)
set report [open $::env(REPORT).tmp w]
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed layout is timed on a given extraction with the tree propagated. A
# placed top is routed globally here, congestion allowed, with ideal clocks.
# A slice after its tree is timed on placement estimates.
set corner [lindex $corners 0]
set side   [expr {$corner eq "fast" ? "min" : "max"}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {$level eq "fabric"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  }
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts $report "# $level, $corner, $side paths, propagated clocks, parasitics $::env(SPEF)"
} elseif {$level eq "fabric"} {
  source flow/lcf_fabric/settings.tcl
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts $report "# $level, $corner, $side paths, ideal clocks, global-route parasitics"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts $report "# $level, $corner, $side paths, propagated clocks, placement parasitics"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each class is a name and the -from, -through and -to of its paths. A class
# that matches no object is reported as such, not as met.
set registers [all_registers -edge_triggered]
if {$level eq "fabric"} {
  set slice_inputs  [get_pins -quiet {u_slice_*/miss_ready u_slice_*/fill_* u_slice_*/ctl_* u_slice_*/core_rst_n}]
  set slice_outputs [get_pins -quiet {u_slice_*/miss_valid u_slice_*/miss_line* u_slice_*/miss_entry* u_slice_*/stat_*}]
  set classes [list \
    "engine inputs"            [list -from [get_ports {eng_req_valid* eng_req_data* eng_rsp_credit*}]] \
    "engine outputs"           [list -to [get_ports {eng_req_ready* eng_rsp_valid* eng_rsp_tag* eng_rsp_data*}]] \
    "top to slice"             [list -to $slice_inputs] \
    "slice to top"             [list -from $slice_outputs] \
    "coprocessor inputs"       [list -from [get_ports {cop_req_ready* cop_rsp_*}]] \
    "coprocessor outputs"      [list -to [get_ports {cop_req_valid* cop_req_line* cop_req_id* cop_rsp_ready*}]] \
    "core_clk to cfg_clk"      [list -from [get_clocks core_clk] -to [get_clocks cfg_clk]] \
    "cfg_clk to core_clk"      [list -from [get_clocks cfg_clk] -to [get_clocks core_clk]] \
    "AXI4-Lite ports"          [list -from [get_ports axi_*]] \
    "AXI4-Lite outputs"        [list -to [get_ports axi_*]] \
    "cfg_clk to cfg_clk"       [list -from [get_clocks cfg_clk] -to [get_clocks cfg_clk]] \
    "top core_clk registers"   [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
  ]
} else {
  set classes [list \
    "engine inputs"            [list -from [get_ports {eng_req_valid* eng_req_data* eng_rsp_credit*}]] \
    "engine outputs"           [list -to [get_ports {eng_req_ready* eng_rsp_valid* eng_rsp_tag* eng_rsp_data*}]] \
    "registered inputs"        [list -from [get_ports {miss_ready fill_* ctl_* core_rst_n}]] \
    "registered outputs"       [list -to [get_ports {miss_valid miss_line* miss_entry* stat_*}]] \
    "slice inside"             [list -from $registers -to $registers] \
  ]
}

# ----------------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------------
puts $report [format "%-24s %10s %10s" class failing worst_ps]
foreach {name arguments} $classes {
  set empty 0
  foreach {option objects} $arguments {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  if {$empty} {
    puts $report [format "%-24s %10s %10s" $name - "no paths"]
    continue
  }
  set worst [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -corner $corner]
  if {[llength $worst] == 0} {
    puts $report [format "%-24s %10s %10s" $name - "no paths"]
    continue
  }
  set failing [find_timing_paths {*}$arguments -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -corner $corner]
  puts $report [format "%-24s %10d %10.1f" $name [llength $failing] [expr {[[lindex $worst 0] slack] * 1e12}]]
}
puts $report [format "%-24s %10s %10.1f" "all" - [worst_slack -$side -corner $corner]]
close $report
file rename -force $::env(REPORT).tmp $::env(REPORT)
