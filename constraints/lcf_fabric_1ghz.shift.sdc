# ============================================================================
# lcf_fabric_1ghz.shift.sdc
# Fabric top constraints, 1 GHz grade, scan shift mode
# ============================================================================

# Shift runs at 10 ns in every grade, so the grade reads the released shift
# constraints unchanged.
source constraints/lcf_fabric.shift.sdc
