# ============================================================================
# settings.tcl
# 1 GHz grade of the compact top
# ============================================================================

# The grade keeps the compact derivative's outline, band and clock inset.
source flow/lcf_fabric_compact/settings.tcl

# ----------------------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------------------
# The flow's extraction reads each trunk and H-tree stage 2 to 5 ps faster
# than sign-off's, which lumps each long wire into one resistor, and the
# slice pins 14 to 17 ps early. These net delay derates, fitted on the
# compact top at SS and FF and averaged, bring the slice pins and the
# divider tap within 3.2 ps of sign-off on the grade's top, and every slack
# within 2.4 ps (run 063). They replace the constraints' 5% on these nets.
set clock_net_derate      {trunk {late 1.20 early 1.10} htree {late 1.24 early 1.14}}

# With the trunk correlated, the coprocessor and AXI4-Lite inputs need no
# hold margin of their own.
set port_hold_extra_ps    0
