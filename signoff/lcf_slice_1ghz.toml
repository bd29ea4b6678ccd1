# ============================================================================
# lcf_slice_1ghz.toml
# Sign-off configuration of the slice at 1 GHz
# ============================================================================

include = "signoff/lcf_slice_1ghz.limits.toml"
design  = "designs/lcf_slice.json"

# Layout stages of the grade
[files]
synth = "build/lcf_slice_1ghz/1_synth.v"
def   = "build/lcf_slice_1ghz/6_final.def"
gds   = "build/lcf_slice_1ghz/6_final.gds"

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
reason = "the grade is laid out again inside the released slice's outline and pins, so that the fabric's floorplan takes either slice"

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------
# Set from the plan before the first sign-off: no more cell area than the
# released slice, since the outline is unchanged.
[[goal]]
figure = "cell_area_um2"
max    = 5172

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The grade's slice constrained with the released clock and engine hold
# window, which the constraint check must find easier than the grade's limits
[[fault]]
name  = "released_clock"
patch = "tests/cases/faults/slice_1ghz_released_clock.patch"
fails = "sdc"
