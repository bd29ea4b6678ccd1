# ============================================================================
# lcf_slice.toml
# Sign-off configuration of the slice
# ============================================================================

include = "signoff/lcf_slice.limits.toml"
design  = "designs/lcf_slice.json"

# Layout stages
[files]
synth = "build/lcf_slice/1_synth.v"
def   = "build/lcf_slice/6_final.def"
gds   = "build/lcf_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lcf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcf_slice.shift.sdc"]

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

# Planted faults
[[fault]]
name  = "cam_no_loop_back"
patch = "tests/cases/faults/cam_no_loop_back.patch"
fails = "bench"

[[fault]]
name  = "line_buffer_banks_swapped"
patch = "tests/cases/faults/line_buffer_banks_swapped.patch"
fails = "bench"

[[fault]]
name  = "miss_queue_no_bypass"
patch = "tests/cases/faults/miss_queue_no_bypass.patch"
fails = "bench:run/test=latency,seed=1"

[[fault]]
name  = "slice_result_delayed"
patch = "tests/cases/faults/slice_result_delayed.patch"
fails = "bench:run/test=latency,seed=1"
