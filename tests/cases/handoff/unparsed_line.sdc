# ============================================================================
# unparsed_line.sdc
# Slice SDC with a command the timer can't read
# ============================================================================

set_units -time ps -capacitance fF
create_clock -name core_clk -period 1111.000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]

set_input_delay 606.270 -clock [get_clocks {core_clk}] -max [get_ports {ctl_open}]
set_input_dleay 606.270 -clock [get_clocks {core_clk}] -max [get_ports {ctl_enable}]
