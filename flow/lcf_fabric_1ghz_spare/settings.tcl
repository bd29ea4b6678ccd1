# ============================================================================
# settings.tcl
# Base of the 1 GHz grade, with spare cells
# ============================================================================

# The base is the grade's top with spares, so it keeps every grade setting.
source flow/lcf_fabric_1ghz/settings.tcl

# ----------------------------------------------------------------------------
# Hold reserve for the metal-only change
# ----------------------------------------------------------------------------
# The grade signs off +1.6 ps of hold on an AXI4-Lite input (shift, SS) and
# +3.0 ps on a scan input (FF), where the routed repair reads 3 to 5 ps more
# (run 064). The routed stages hold these inputs 8 ps further, so that
# sign-off keeps at least +6 ps for an edit in the west block.
set hold_reserve_ps 8

# The coprocessor inputs read +4.8 ps of hold at FF at sign-off on the base
# (run 067), where the routed repair read +4.5 ps and left them, so the hold
# stage at FF holds the coprocessor and AXI4-Lite inputs 1.5 ps further. Here
# the flow and sign-off agree, and 8 ps cost 1,341 delay cells and 76 um2, 3 ps still 1,056.
set port_hold_extra_ps 1.5
