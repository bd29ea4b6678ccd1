# ============================================================================
# settings.tcl
# Compact derivative sizes, regions and clock inset
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 6.0 um channels and row ends. A row end then keeps about 3.0 um of rows
# between the core margin and slice 4's halo, enough for an end cap and the
# first trunk buffer.
set slice_channel_um    6.0
set slice_end_min_um    6.0

# ----------------------------------------------------------------------------
# Band floorplan
# ----------------------------------------------------------------------------
# The band is 65 um high. Halving the slice strips keeps the band's middle
# as high as the release's, where the counters' adders and the read mux
# stand east of the west block.
set slice_strip_um      7.0

# The counters leave the west block for a region of their own east of it,
# which leaves the block the clock root and the AXI4-Lite registers.
set west_block_um       24.0
set counter_end_um      130.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# At the release's 4.0 um inset the first trunk buffer would stand in slice
# 4's halo.
set trunk_inset_um      1.5

# The FF hold stage gives the coprocessor and AXI4-Lite inputs 20 ps more
# margin, the gap between this flow's and sign-off's FF view (run 060).
set port_hold_extra_ps    20
