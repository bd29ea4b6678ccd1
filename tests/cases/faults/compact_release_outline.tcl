# ============================================================================
# compact_release_outline.tcl
# Derivative settings at the release's outline
# ============================================================================

source flow/lcf_fabric_compact/settings.tcl

set slice_channel_um    11.52
set slice_end_min_um    11.0
