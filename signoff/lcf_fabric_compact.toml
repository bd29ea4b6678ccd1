# ============================================================================
# lcf_fabric_compact.toml
# Sign-off configuration of the compact derivative
# ============================================================================

include  = "signoff/lcf_fabric.limits.toml"
design   = "designs/lcf_fabric_rev2.json"
patience = 4

# Derivative layout, and its own synthesis of the revision 2 RTL
[files]
synth = "build/lcf_fabric_compact/1_synth.v"
def   = "build/lcf_fabric_compact/6_final.def"
gds   = "build/lcf_fabric_compact/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lcf_fabric.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcf_fabric.shift.sdc"]

# Hardened slice, placed eight times
[[macro]]
name = "lcf_slice"
lef  = "build/lcf_fabric/lcf_slice.lef"
gds  = "build/lcf_slice/6_final.gds"
lib.slow    = "build/lcf_slice/abstract/lcf_slice_slow.lib"
lib.fast    = "build/lcf_slice/abstract/lcf_slice_fast.lib"
lib.typical = "build/lcf_fabric/lcf_slice_typical.lib"
report      = "build/signoff_slice_full/report.json"

# Memories of the slices, simulated with the project's own models
[[macro]]
name  = "fakeram7_64x28"
model = ["build/rev2_src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/rev2_src/tb/models/fakeram7_128x64.sv"]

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

# Supply bumps on the smaller die, 40 um apart for each rail, on the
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
# Goals of the derivative
# ----------------------------------------------------------------------------
# Set from the plan before the first sign-off: the 6.0 um outline, and no
# more top cell area or power than release 1.1.
[[goal]]
figure = "die_area_um2"
max    = 143500

[[goal]]
figure = "cell_area_um2"
max    = 4891

[[goal]]
figure = "power_mw"
max    = 308.7

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The derivative's floorplan at the release's channels and row ends, which
# the floorplan check must find off the plan
[[fault]]
name    = "release_outline"
build   = "make compact-fault-build"
command = "make compact-floorplan-check"
says    = "FAIL  channels"
needs   = ["build/lcf_fabric_compact/3_place.def", "build/lcf_fabric/lcf_slice.lef", "build/lcf_slice/abstract/lcf_slice_slow.lib",
           "build/lcf_slice/abstract/lcf_slice_fast.lib", "build/lcf_slice/abstract/lcf_slice.lef"]
