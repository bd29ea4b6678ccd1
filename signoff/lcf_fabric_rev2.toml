# ============================================================================
# lcf_fabric_rev2.toml
# Sign-off configuration of fabric revision 2
# ============================================================================

include  = "signoff/lcf_fabric.limits.toml"
design   = "designs/lcf_fabric_rev2.json"
patience = 4

# Revision 2 layout, and the synthesis of the patched RTL
[files]
synth = "build/lcf_fabric_rev2/1_synth.v"
def   = "build/lcf_fabric_rev2/6_final.def"
gds   = "build/lcf_fabric_rev2/6_final.gds"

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

# Supply bumps, 40 um apart for each rail, on the crossings of the M8 and M9 straps
[power]
sources.VDD = [
  ["M9", 31.08, 31.08], ["M9", 71.08, 31.08], ["M9", 111.08, 31.08], ["M9", 151.08, 31.08], ["M9", 191.08, 31.08], ["M9", 231.08, 31.08], ["M9", 271.08, 31.08], ["M9", 311.08, 31.08], ["M9", 351.08, 31.08], ["M9", 391.08, 31.08], ["M9", 431.08, 31.08], ["M9", 471.08, 31.08], ["M9", 511.08, 31.08], ["M9", 551.08, 31.08],
  ["M9", 31.08, 71.08], ["M9", 71.08, 71.08], ["M9", 111.08, 71.08], ["M9", 151.08, 71.08], ["M9", 191.08, 71.08], ["M9", 231.08, 71.08], ["M9", 271.08, 71.08], ["M9", 311.08, 71.08], ["M9", 351.08, 71.08], ["M9", 391.08, 71.08], ["M9", 431.08, 71.08], ["M9", 471.08, 71.08], ["M9", 511.08, 71.08], ["M9", 551.08, 71.08],
  ["M9", 31.08, 111.08], ["M9", 71.08, 111.08], ["M9", 111.08, 111.08], ["M9", 151.08, 111.08], ["M9", 191.08, 111.08], ["M9", 231.08, 111.08], ["M9", 271.08, 111.08], ["M9", 311.08, 111.08], ["M9", 351.08, 111.08], ["M9", 391.08, 111.08], ["M9", 431.08, 111.08], ["M9", 471.08, 111.08], ["M9", 511.08, 111.08], ["M9", 551.08, 111.08],
  ["M9", 31.08, 151.08], ["M9", 71.08, 151.08], ["M9", 111.08, 151.08], ["M9", 151.08, 151.08], ["M9", 191.08, 151.08], ["M9", 231.08, 151.08], ["M9", 271.08, 151.08], ["M9", 311.08, 151.08], ["M9", 351.08, 151.08], ["M9", 391.08, 151.08], ["M9", 431.08, 151.08], ["M9", 471.08, 151.08], ["M9", 511.08, 151.08], ["M9", 551.08, 151.08],
  ["M9", 31.08, 191.08], ["M9", 71.08, 191.08], ["M9", 111.08, 191.08], ["M9", 151.08, 191.08], ["M9", 191.08, 191.08], ["M9", 231.08, 191.08], ["M9", 271.08, 191.08], ["M9", 311.08, 191.08], ["M9", 351.08, 191.08], ["M9", 391.08, 191.08], ["M9", 431.08, 191.08], ["M9", 471.08, 191.08], ["M9", 511.08, 191.08], ["M9", 551.08, 191.08],
  ["M9", 31.08, 231.08], ["M9", 71.08, 231.08], ["M9", 111.08, 231.08], ["M9", 151.08, 231.08], ["M9", 191.08, 231.08], ["M9", 231.08, 231.08], ["M9", 271.08, 231.08], ["M9", 311.08, 231.08], ["M9", 351.08, 231.08], ["M9", 391.08, 231.08], ["M9", 431.08, 231.08], ["M9", 471.08, 231.08], ["M9", 511.08, 231.08], ["M9", 551.08, 231.08],
  ["M9", 31.08, 271.08], ["M9", 71.08, 271.08], ["M9", 111.08, 271.08], ["M9", 151.08, 271.08], ["M9", 191.08, 271.08], ["M9", 231.08, 271.08], ["M9", 271.08, 271.08], ["M9", 311.08, 271.08], ["M9", 351.08, 271.08], ["M9", 391.08, 271.08], ["M9", 431.08, 271.08], ["M9", 471.08, 271.08], ["M9", 511.08, 271.08], ["M9", 551.08, 271.08],
]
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
# Frozen against the released fabric (lcf_fabric)
# ----------------------------------------------------------------------------
# The edit adds two registers and the gates of four changed cones, removes
# the gates that those cones no longer use, and replaces the fillers under
# the new cells. Everything else of the released layout stays.
[frozen]
start  = "build/lcf_fabric/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_axi_regs.read_error*", "u_axi_regs.write_error*", "u_axi_regs.axi_rdata[0]*",
          "u_axi_regs.axi_rdata[1]*", "u_axi_regs.aw_held*", "axi_bresp*", "axi_rresp*", "rev2_*",
          "_24887_", "_24888_", "_24889_", "_24912_", "_32358__14690", "hold17705"]
reason = "revision 2 adds the two response registers and changes the ID bits of axi_rdata. The gates that the new cones no longer use are removed (named as in release 1.6's layout), and the next register of the scan chain (u_axi_regs.aw_held) takes its scan input from a new register"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Set from the netlist patch before the first run: 23 cells and 59 removed
# gates, about 110 fillers replaced by about 310 smaller ones, no released
# cell moved, and the 282 nets of the edit rerouted.
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Revision 2 built without its ID patch, on the same released database
[[fault]]
name  = "id_revision_left_out"
build = "make rev2-fault-build REV2_FAULT_LEAVE_OUT=02_id_revision.patch"
fails = "equiv"
needs = ["build/lcf_fabric/6_final.odb", "build/lcf_fabric/6_final.v", "build/lcf_fabric/lcf_slice.lef",
         "build/lcf_slice/abstract/lcf_slice_slow.lib", "build/lcf_slice/abstract/lcf_slice_fast.lib",
         "build/lcf_slice/abstract/lcf_slice.lef"]

[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/cases/faults/scan_break.py cut_link build/lcf_fabric_rev2/6_final.v"
command = "make own-scan OWN_OUT=build/faults/scan OWN_TOP_NETLIST=build/lcf_fabric_rev2/6_final.v"
says    = "scan shift: FAIL, 1 of 136 chains"
needs   = ["build/lcf_fabric_rev2/6_final.v", "build/lcf_slice/6_final.v"]
