# ============================================================================
# settings.tcl
# Fabric top sizes, margins and layers
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Channels and row ends stay below the 12 um limit after the slices are
# snapped to the M5 and M7 track grid (0.192 um).
set slice_channel_um    11.52
set slice_end_min_um    11.0

# The engine edge of each slice lies 4.2 um inside the die edge: the core
# margin, four rows for the engine port buffers and the slice's halo.
set slice_edge_gap_um   4.2
set slice_halo_um       2.0
set core_margin_um      1.08
set row_pair_um         0.54
set macro_grid_um       0.192

# ----------------------------------------------------------------------------
# Band floorplan
# ----------------------------------------------------------------------------
set west_block_um       45.0
set east_block_um       45.0
set slice_strip_um      14.0
# East end of a region of the event counters' own, or 0 to keep them in the
# west block
set counter_end_um      0.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set MIN_ROUTING_LAYER   M2
set MAX_ROUTING_LAYER   M7
set POWER_LAYERS        {M8 M9}
set PIN_LAYER_H         M4
set PIN_LAYER_V         M5
set CLOCK_PIN_LAYER     M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set bump_pitch_um       40.0
set m7_strap_pitch_um   10.8
set m7_strap_width_um   0.544
set m89_strap_width_um  1.6
set m89_strap_pitch_um  8.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Trunk and H-tree wires are estimated on M7, where they are routed. SLVT
# buffers at 140 um steps gave the shortest trunk: each 100 um of 1x M7 wire
# costs about 43 ps of stage delay at SS, so the trunk is bound by its
# length more than by its buffers.
set CLOCK_LAYERS          M4-M7
set CLOCK_RC_LAYER        M7
set CLOCK_BUFFER          BUFx16f_ASAP7_75t_SL
set CLOCK_TREE_BUFFERS    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set REGISTER_MAX_SKEW_PS  30
set CLOCK_DELAY_BUFFER    BUFx12f_ASAP7_75t_L
set CLOCK_DELAY_PS        20
set HOLD_DELAY_CELLS      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set trunk_step_um         140.0
set trunk_inset_um        4.0

# Extra hold margin of the data inputs at FF, in the hold stage of a
# derivative that runs one
set port_hold_extra_ps    0

# Net delay derates of the trunk and H-tree nets in the ECO stages, by
# group and side, where a derivative correlates its flow with sign-off
set clock_net_derate      {}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
# Timing-driven placement grows the cells by about half after spreading,
# and at 0.45 the west block ended at 0.65 to 0.75 locally and would not
# route once it held the port and shift hold buffers.
set PLACE_DENSITY       0.30
set TAP_DISTANCE_UM     25
set SCAN_CHAINS         8
set SCAN_STITCH_STAGE   place

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# A derivative of the fabric names its own settings file, which overrides
# the values above.
if {[info exists ::env(FABRIC_SETTINGS)]} {
  source $::env(FABRIC_SETTINGS)
}
