# ============================================================================
# lcf_fabric_1ghz.capture.sdc
# Fabric top constraints, 1 GHz grade, scan capture
# ============================================================================

# A capture pulse is one shift-clock edge with scan_en low, so the clock,
# port budgets and exceptions are those of shift mode. Only scan_en
# changes, which lets every clock gate follow its enable. Sign-off runs func
# and shift only, and the own flat timing check reads this mode.
source constraints/lcf_fabric_1ghz.shift.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
