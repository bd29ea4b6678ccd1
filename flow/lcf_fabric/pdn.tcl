# ============================================================================
# pdn.tcl
# Fabric power grid from the band rails to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------
# The band's cells get rails on M1 and M2 and straps on M5 and M6. M7 to M9
# run over the whole die, slices included. M8 and M9 carry no signals, so
# they are filled with straps, VDD and VSS alternating every 4 um. The bumps
# of one rail lie 40 um apart and those of the other rail 20 um off, so an
# 8 um pitch puts every bump on a crossing of its own rail's straps.
set half_bump [expr {$bump_pitch_um / 2.0}]
set m89_offset [expr {$half_bump / 2.0}]

define_pdn_grid -name fabric -voltage_domains CORE -pins M9

add_pdn_stripe -grid fabric -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid fabric -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid fabric -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid fabric -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid fabric -layer M7 -width $m7_strap_width_um \
  -spacing [expr {$m7_strap_pitch_um / 2.0 - $m7_strap_width_um}] \
  -pitch $m7_strap_pitch_um -offset 1.0
add_pdn_stripe -grid fabric -layer M8 -width $m89_strap_width_um \
  -spacing [expr {$m89_strap_pitch_um / 2.0 - $m89_strap_width_um}] \
  -pitch $m89_strap_pitch_um -offset $m89_offset
add_pdn_stripe -grid fabric -layer M9 -width $m89_strap_width_um \
  -spacing [expr {$m89_strap_pitch_um / 2.0 - $m89_strap_width_um}] \
  -pitch $m89_strap_pitch_um -offset $m89_offset

# Vias above M5 use pitches that keep the cuts at the rule spacing. The
# generator's default arrays break V6 and V8 spacing.
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fabric -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# The slices' supply pins are M6 straps, which the die grid's M7 straps cross.
define_pdn_grid -macro -cells lcf_slice -name slice -voltage_domains CORE \
  -halo [list $slice_halo_um $slice_halo_um $slice_halo_um $slice_halo_um]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_power_grid -net VDD
check_power_grid -net VSS
