# ============================================================================
# lcf_fabric_1ghz_rev3.toml
# Sign-off configuration of revision 3, a metal-only ECO
# ============================================================================

include  = "signoff/lcf_fabric_1ghz.limits.toml"
design   = "designs/lcf_fabric_rev3.json"
patience = 4

# Revision 3's layout, an edit of the base's, and the synthesis of its RTL
[files]
synth = "build/lcf_fabric_1ghz_rev3/1_synth.v"
def   = "build/lcf_fabric_1ghz_rev3/6_final.def"
gds   = "build/lcf_fabric_1ghz_rev3/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lcf_fabric_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcf_fabric_1ghz.shift.sdc"]

# The base slice, placed eight times
[[macro]]
name = "lcf_slice"
lef  = "build/lcf_fabric_1ghz_spare/lcf_slice.lef"
gds  = "build/lcf_slice_1ghz_spare/6_final.gds"
lib.slow    = "build/lcf_slice_1ghz_spare/abstract/lcf_slice_slow.lib"
lib.fast    = "build/lcf_slice_1ghz_spare/abstract/lcf_slice_fast.lib"
lib.typical = "build/lcf_fabric_1ghz_spare/lcf_slice_typical.lib"
report      = "build/signoff_slice_1ghz_spare_full/report.json"

# Memories of the slices, simulated with the project's own models
[[macro]]
name  = "fakeram7_64x28"
model = ["build/rev3_src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/rev3_src/tb/models/fakeram7_128x64.sv"]

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Ports the specification's limits leave to the project (scan and cfg_phase)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["cfg_phase"]
modes     = ["func"]
input_ns  = [0.0, 0.445]

# Supply bumps of the compact die, 40 um apart for each rail, on the
# crossings of the M8 and M9 straps
# Written by scripts/bump_grid.py 535.68 267.84
[power]
# VDD: 13 x 6 = 78 bumps
sources.VDD = [
  ["M9", 31.08, 31.08], ["M9", 71.08, 31.08], ["M9", 111.08, 31.08], ["M9", 151.08, 31.08], ["M9", 191.08, 31.08], ["M9", 231.08, 31.08], ["M9", 271.08, 31.08], ["M9", 311.08, 31.08], ["M9", 351.08, 31.08], ["M9", 391.08, 31.08], ["M9", 431.08, 31.08], ["M9", 471.08, 31.08], ["M9", 511.08, 31.08],
  ["M9", 31.08, 71.08], ["M9", 71.08, 71.08], ["M9", 111.08, 71.08], ["M9", 151.08, 71.08], ["M9", 191.08, 71.08], ["M9", 231.08, 71.08], ["M9", 271.08, 71.08], ["M9", 311.08, 71.08], ["M9", 351.08, 71.08], ["M9", 391.08, 71.08], ["M9", 431.08, 71.08], ["M9", 471.08, 71.08], ["M9", 511.08, 71.08],
  ["M9", 31.08, 111.08], ["M9", 71.08, 111.08], ["M9", 111.08, 111.08], ["M9", 151.08, 111.08], ["M9", 191.08, 111.08], ["M9", 231.08, 111.08], ["M9", 271.08, 111.08], ["M9", 311.08, 111.08], ["M9", 351.08, 111.08], ["M9", 391.08, 111.08], ["M9", 431.08, 111.08], ["M9", 471.08, 111.08], ["M9", 511.08, 111.08],
  ["M9", 31.08, 151.08], ["M9", 71.08, 151.08], ["M9", 111.08, 151.08], ["M9", 151.08, 151.08], ["M9", 191.08, 151.08], ["M9", 231.08, 151.08], ["M9", 271.08, 151.08], ["M9", 311.08, 151.08], ["M9", 351.08, 151.08], ["M9", 391.08, 151.08], ["M9", 431.08, 151.08], ["M9", 471.08, 151.08], ["M9", 511.08, 151.08],
  ["M9", 31.08, 191.08], ["M9", 71.08, 191.08], ["M9", 111.08, 191.08], ["M9", 151.08, 191.08], ["M9", 191.08, 191.08], ["M9", 231.08, 191.08], ["M9", 271.08, 191.08], ["M9", 311.08, 191.08], ["M9", 351.08, 191.08], ["M9", 391.08, 191.08], ["M9", 431.08, 191.08], ["M9", 471.08, 191.08], ["M9", 511.08, 191.08],
  ["M9", 31.08, 231.08], ["M9", 71.08, 231.08], ["M9", 111.08, 231.08], ["M9", 151.08, 231.08], ["M9", 191.08, 231.08], ["M9", 231.08, 231.08], ["M9", 271.08, 231.08], ["M9", 311.08, 231.08], ["M9", 351.08, 231.08], ["M9", 391.08, 231.08], ["M9", 431.08, 231.08], ["M9", 471.08, 231.08], ["M9", 511.08, 231.08],
]
# VSS: 14 x 7 = 98 bumps
sources.VSS = [
  ["M9", 11.08, 11.08], ["M9", 51.08, 11.08], ["M9", 91.08, 11.08], ["M9", 131.08, 11.08], ["M9", 171.08, 11.08], ["M9", 211.08, 11.08], ["M9", 251.08, 11.08], ["M9", 291.08, 11.08], ["M9", 331.08, 11.08], ["M9", 371.08, 11.08], ["M9", 411.08, 11.08], ["M9", 451.08, 11.08], ["M9", 491.08, 11.08], ["M9", 531.08, 11.08],
  ["M9", 11.08, 51.08], ["M9", 51.08, 51.08], ["M9", 91.08, 51.08], ["M9", 131.08, 51.08], ["M9", 171.08, 51.08], ["M9", 211.08, 51.08], ["M9", 251.08, 51.08], ["M9", 291.08, 51.08], ["M9", 331.08, 51.08], ["M9", 371.08, 51.08], ["M9", 411.08, 51.08], ["M9", 451.08, 51.08], ["M9", 491.08, 51.08], ["M9", 531.08, 51.08],
  ["M9", 11.08, 91.08], ["M9", 51.08, 91.08], ["M9", 91.08, 91.08], ["M9", 131.08, 91.08], ["M9", 171.08, 91.08], ["M9", 211.08, 91.08], ["M9", 251.08, 91.08], ["M9", 291.08, 91.08], ["M9", 331.08, 91.08], ["M9", 371.08, 91.08], ["M9", 411.08, 91.08], ["M9", 451.08, 91.08], ["M9", 491.08, 91.08], ["M9", 531.08, 91.08],
  ["M9", 11.08, 131.08], ["M9", 51.08, 131.08], ["M9", 91.08, 131.08], ["M9", 131.08, 131.08], ["M9", 171.08, 131.08], ["M9", 211.08, 131.08], ["M9", 251.08, 131.08], ["M9", 291.08, 131.08], ["M9", 331.08, 131.08], ["M9", 371.08, 131.08], ["M9", 411.08, 131.08], ["M9", 451.08, 131.08], ["M9", 491.08, 131.08], ["M9", 531.08, 131.08],
  ["M9", 11.08, 171.08], ["M9", 51.08, 171.08], ["M9", 91.08, 171.08], ["M9", 131.08, 171.08], ["M9", 171.08, 171.08], ["M9", 211.08, 171.08], ["M9", 251.08, 171.08], ["M9", 291.08, 171.08], ["M9", 331.08, 171.08], ["M9", 371.08, 171.08], ["M9", 411.08, 171.08], ["M9", 451.08, 171.08], ["M9", 491.08, 171.08], ["M9", 531.08, 171.08],
  ["M9", 11.08, 211.08], ["M9", 51.08, 211.08], ["M9", 91.08, 211.08], ["M9", 131.08, 211.08], ["M9", 171.08, 211.08], ["M9", 211.08, 211.08], ["M9", 251.08, 211.08], ["M9", 291.08, 211.08], ["M9", 331.08, 211.08], ["M9", 371.08, 211.08], ["M9", 411.08, 211.08], ["M9", 451.08, 211.08], ["M9", 491.08, 211.08], ["M9", 531.08, 211.08],
  ["M9", 11.08, 251.08], ["M9", 51.08, 251.08], ["M9", 91.08, 251.08], ["M9", 131.08, 251.08], ["M9", 171.08, 251.08], ["M9", 211.08, 251.08], ["M9", 251.08, 251.08], ["M9", 291.08, 251.08], ["M9", 331.08, 251.08], ["M9", 371.08, 251.08], ["M9", 411.08, 251.08], ["M9", 451.08, 251.08], ["M9", 491.08, 251.08], ["M9", 531.08, 251.08],
]

# The workload run at the grade's period, so that its activity is at 1 GHz
workload = "test=workload +period_ns=1.0"

# Ports the specification fixes
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "cop_req_line[0]", "cop_req_line[1]", "cop_req_line[28]", "cop_req_line[29]",
          "cop_req_line[56]", "cop_req_line[57]", "cop_req_line[84]", "cop_req_line[85]"]
reason = "the responses are OKAY or SLVERR, whose low bits are 0, and coprocessor port p takes only lines whose two low bits equal p"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
          "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word-aligned, and every writable field lies in byte 0, so the upper data bytes and their strobes are not stored"

# Resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain, which clears the domain on both edges"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
# A metal-only change: every cell and filler of the base stays where it was,
# the clock tree is untouched, and the layers of the trunk and H-tree carry
# the same wires.
[frozen]
start  = "build/lcf_fabric_1ghz_spare/6_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7"]
reason = "revision 3 is wired from the base's spare cells on the metal layers below M6, so the base layers, the clock tree and the trunk's layers of the signed-off base are kept"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Set from the netlist patch before the first run: 14 gates on spares, no
# cell added, removed, resized or moved, and about 60 nets rerouted (the
# gates' 14 outputs, some 20 nets that they read, the two changed register
# inputs, the tie nets of the used groups and the neighbours over the used
# spares), with room for the router. Power stays under the grade's bound.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 80

[[goal]]
figure = "power_mw"
max    = 345

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The same edit with one new cell in place of a spare, which the frozen base
# layers must catch
[[fault]]
name  = "new_cell_for_spare"
build = "python3 tests/cases/faults/rev3_new_cell.py build/lcf_fabric_1ghz_rev3/6_final.def build/lcf_fabric_1ghz_rev3/rev3_used_spares.txt"
fails = "frozen"
needs = ["build/lcf_fabric_1ghz_rev3/6_final.def", "build/lcf_fabric_1ghz_rev3/rev3_used_spares.txt",
         "build/lcf_fabric_1ghz_spare/6_final.def"]
