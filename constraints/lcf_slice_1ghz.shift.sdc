# ============================================================================
# lcf_slice_1ghz.shift.sdc
# Slice constraints, 1 GHz grade, scan shift mode
# ============================================================================

# Shift runs at 10 ns in every grade, so the grade reads the released shift
# constraints unchanged.
source constraints/lcf_slice.shift.sdc
