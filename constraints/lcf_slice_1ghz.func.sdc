# ============================================================================
# lcf_slice_1ghz.func.sdc
# Slice constraints, 1 GHz grade, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# Views for the top are written with LCF_VIEW set, without the drivers, so
# that no arc of the timing model carries the driving cell.
if {![info exists ::env(LCF_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Engine ports (north edge)
# ----------------------------------------------------------------------------
set engine_inputs  [get_ports {eng_req_valid* eng_req_data* eng_rsp_credit*}]
set engine_outputs [get_ports {eng_req_ready* eng_rsp_valid* eng_rsp_tag* eng_rsp_data*}]

set_input_delay  {*}$outside -max 475 $engine_inputs

# At the fabric, engine data changes at the mean arrival of the top's own
# registers. The grade's top holds that mean within 30 ps ahead of each
# slice's, and its own clock check enforces it, so the engine inputs hold
# against data 30 ps ahead of the slice's own mean (100 ps in the release).
set_input_delay  {*}$outside -min -30 $engine_inputs
set_output_delay {*}$outside -max 475 $engine_outputs
set_output_delay {*}$outside -min 0   $engine_outputs

# ----------------------------------------------------------------------------
# Miss and fill ports (south edge)
# ----------------------------------------------------------------------------
set band_inputs  [get_ports {miss_ready fill_valid fill_entry* fill_beat* fill_data*}]
set band_outputs [get_ports {miss_valid miss_line* miss_entry*}]

set_input_delay  {*}$outside -max 400 $band_inputs
set_input_delay  {*}$outside -min 0   $band_inputs
set_output_delay {*}$outside -max 400 $band_outputs
set_output_delay {*}$outside -min 0   $band_outputs

# ----------------------------------------------------------------------------
# Status and control ports (south edge)
# ----------------------------------------------------------------------------
set control_inputs [get_ports {ctl_open ctl_enable core_rst_n}]
set status_outputs [get_ports {stat_*}]

set_input_delay  {*}$outside -max 400 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 400 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# ----------------------------------------------------------------------------
# Scan ports (south edge)
# ----------------------------------------------------------------------------
# Functional mode holds scan_en low. The flow sets SCAN_EN_FREE to leave it
# free, so that hold repair also covers the shift paths, and then gives it
# no outside budget, because it settles long before a shift edge.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# The chains carry no data in functional mode, but their ports keep the
# slice's 400 ps port budget, which the specification sets for every port.
# Shift mode times them against 10 ns.
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
