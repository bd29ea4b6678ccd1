# ============================================================================
# fabric_settings.tcl
# Flow settings of the fabric cases
# ============================================================================

set slice_channel_um    11.52
set slice_halo_um       2.0
set core_margin_um      1.08
set MIN_ROUTING_LAYER   M2
set MAX_ROUTING_LAYER   M7
set SCAN_CHAINS         8
set SCAN_STITCH_STAGE   place
