# mre_slice sign-off of the metal-only trial fix
include = ["signoff/mre_slice.limits.toml", "flow/slice/feeds.toml"]
design = "designs/trial/mre_slice_eco.json"

# The 1.2 GHz grade: the core clock's period as the sign-off records it
[[goal]]
figure = "period_ns"
max = 0.833

[files]
synth = "build/eco_trial_slice/synth.v"
def = "build/eco_trial_slice/final.def"
gds = "build/eco_trial_slice/final.gds"

# The fix starts from the release's routed layout and may change only wiring
[frozen]
start = "build/eco_trial_slice/start.def"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.shift.sdc"]

# SRAM models with writes that replace the word
[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

# Slice unit testbench on the slice's own ports, for what the top cannot drive: one-cycle resets and wake
# dropped once a register request is taken
[[extra_bench]]
top = "slice_tb"
files = ["tb/unit/slice_tb.sv"]
plusargs = ["+seed=7", "+seed=2"]
timescale = "1ns/1ps"

# Slice port budgets, derived in the plan, section Floorplan
[[timing.port]]
name = ["rst_n", "wake", "scan_en"]
modes = ["func"]
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
