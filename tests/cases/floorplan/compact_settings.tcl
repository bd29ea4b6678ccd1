# ============================================================================
# compact_settings.tcl
# Flow settings of the compact derivative cases
# ============================================================================

set slice_channel_um    6.0
set slice_end_min_um    6.0
set slice_strip_um      7.0
set trunk_inset_um      1.5
