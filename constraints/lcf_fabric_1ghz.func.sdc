# ============================================================================
# lcf_fabric_1ghz.func.sdc
# Fabric top constraints, 1 GHz grade, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode selects the divided clock at the bypass mux.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# cfg_clk
# ----------------------------------------------------------------------------
# Declared on the output of the bypass mux cell, the gate after the divide
# flop, since a generated clock on the flop's own output stops the tree
# builder.
set cfg_clock_pin [get_pins -of_objects [get_cells *u_cfg_clock_mux*u_gate] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  $cfg_clock_pin

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 33 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
if {![info exists ::env(LCF_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Engine ports (north and south edges)
# ----------------------------------------------------------------------------
set engine_inputs  [get_ports {eng_req_valid* eng_req_data* eng_rsp_credit*}]
set engine_outputs [get_ports {eng_req_ready* eng_rsp_valid* eng_rsp_tag* eng_rsp_data*}]

set_input_delay  {*}$core_outside -max 445 $engine_inputs
set_input_delay  {*}$core_outside -min 0   $engine_inputs
set_output_delay {*}$core_outside -max 445 $engine_outputs
set_output_delay {*}$core_outside -min 0   $engine_outputs

# ----------------------------------------------------------------------------
# Coprocessor ports (east edge)
# ----------------------------------------------------------------------------
set coprocessor_inputs  [get_ports {cop_req_ready* cop_rsp_valid* cop_rsp_id* cop_rsp_beat* cop_rsp_data*}]
set coprocessor_outputs [get_ports {cop_req_valid* cop_req_line* cop_req_id* cop_rsp_ready*}]

set_input_delay  {*}$core_outside -max 555 $coprocessor_inputs
set_input_delay  {*}$core_outside -min 0   $coprocessor_inputs
set_output_delay {*}$core_outside -max 555 $coprocessor_outputs
set_output_delay {*}$core_outside -min 0   $coprocessor_outputs

# ----------------------------------------------------------------------------
# Clock phase
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 445 [get_ports cfg_phase]
set_input_delay  {*}$core_outside -min 0   [get_ports cfg_phase]

# ----------------------------------------------------------------------------
# AXI4-Lite ports (west edge, cfg_clk)
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
                            axi_rvalid axi_rdata* axi_rresp*}]

set_input_delay  {*}$cfg_outside -max 1000 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0    $axi_inputs
set_output_delay {*}$cfg_outside -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports (west edge)
# ----------------------------------------------------------------------------
# Functional mode holds scan_en low. The flow sets SCAN_EN_FREE to leave it
# free, so that hold repair also covers the shift paths, and then gives it
# no outside budget, because it settles long before a shift edge.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# The chains carry no data in functional mode, so their ports keep a token
# outside budget and the wire across the die takes the rest. Shift mode
# times them against 10 ns.
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$core_outside -max 100 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter two-flop synchronizers,
# so they keep a one-cycle bound on their wires and no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
