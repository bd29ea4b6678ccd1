# ============================================================================
# missing_objects.sdc
# Slice SDC naming a port and a pin the slice lacks
# ============================================================================

set_units -time ps -capacitance fF
create_clock -name core_clk -period 1111.000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]

set_input_delay 606.270 -clock [get_clocks {core_clk}] -max [get_ports {ctl_open}]
set_input_delay 606.270 -clock [get_clocks {core_clk}] -max [get_ports {ctl_close}]
set_load -pin_load 10.000 [get_pins {u_events.stat_gone$_SDFF_PP0_/QN}]
