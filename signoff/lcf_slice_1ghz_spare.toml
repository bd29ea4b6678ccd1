# ============================================================================
# lcf_slice_1ghz_spare.toml
# Sign-off configuration of the 1 GHz slice with spare cells
# ============================================================================

include = "signoff/lcf_slice_1ghz.limits.toml"
design  = "designs/lcf_slice.json"

# The base shares the grade's synthesis and placement, and has its own
# layout from the spare stage on
[files]
synth = "build/lcf_slice_1ghz/1_synth.v"
def   = "build/lcf_slice_1ghz_spare/6_final.def"
gds   = "build/lcf_slice_1ghz_spare/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lcf_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcf_slice_1ghz.shift.sdc"]

# Memories
[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan, stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL leaves scan_in unused and scan_out tied low"

# Port budgets of the slice, derived from the fabric's plan
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
name      = ["eng_*"]
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]

# The workload run at the grade's period, so that its activity is at 1 GHz
[power]
workload = "test=workload,seed=1 +period_ns=1.0"

# The released slice's outline and pins, which chip integration keeps
[frozen]
start  = "build/lcf_slice/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base is laid out inside the released slice's outline and pins, so that the fabric's floorplan takes any slice"

# ----------------------------------------------------------------------------
# Goals of the base
# ----------------------------------------------------------------------------
# Set from the plan before the first sign-off: the spares fit in the cell
# area that the grade's slice is held to.
[[goal]]
figure = "cell_area_um2"
max    = 5172

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The final layout with the spare groups of the lower left 60 um square taken
# out, which the own spare check must find out of reach
[[fault]]
name    = "spares_removed_in_region"
build   = "make spare-fault-build-slice"
command = "make own-spares OWN_SPARE_LEVELS=slice OWN_OUT=build/faults/spares_slice"
says    = "cells beyond, FAIL"
needs   = ["build/lcf_slice_1ghz_spare/6_final.def"]
