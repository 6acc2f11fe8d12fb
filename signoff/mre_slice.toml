# mre_slice sign-off configuration
include = ["signoff/mre_slice.limits.toml", "flow/slice/feeds.toml"]
design = "designs/mre_slice.json"

# The 1.2 GHz grade: the core clock's period as the sign-off records it
[[goal]]
figure = "period_ns"
max = 0.833

[files]
synth = "build/mre_slice/synth.v"
def = "build/mre_slice/final.def"
gds = "build/mre_slice/final.gds"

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

# Collisions at the top's ports, with the rest of the top around the slice: the group write's marks and the copy
# cycles of a template access are the slice's own logic
[[extra_bench]]
top = "collision_tb"
files = ["rtl/lib/mre_clock_mux.sv",
         "rtl/lib/mre_reset_sync.sv",
         "rtl/lib/mre_sync.sv",
         "rtl/spine/mre_spine_reset.sv",
         "rtl/spine/mre_spine_ingress.sv",
         "rtl/spine/mre_spine_return.sv",
         "rtl/spine/mre_spine_egress_port.sv",
         "rtl/spine/mre_spine_egress.sv",
         "rtl/spine/mre_spine_reg_front.sv",
         "rtl/spine/mre_spine_reg_core.sv",
         "rtl/spine/mre_spine_sensor.sv",
         "rtl/mre_top.sv",
         "views/tsensor_stim_pkg.sv",
         "views/tsensor.sv",
         "tb/collision_tb.sv"]
plusargs = ["+test=group_hold +seed=1 +period_ns=0.833", "+test=reset_group_write +seed=2 +period_ns=0.833",
            "+test=sensor_status +seed=3 +period_ns=0.833", "+test=template_access +seed=4 +period_ns=0.833",
            "+test=hold_unlisted_group +seed=5 +period_ns=0.833",
            "+test=hold_queued_copies +seed=6 +period_ns=0.833", "+test=hold_last_receiver +seed=7 +period_ns=0.833",
            "+test=template_access +seed=8 +slice=0 +period_ns=0.833",
            "+test=template_access +seed=9 +slice=1 +period_ns=0.833",
            "+test=template_access +seed=10 +slice=2 +period_ns=0.833",
            "+test=hold_unlisted_group +seed=7 +slice=0 +index_bit=6 +period_ns=0.833",
            "+test=hold_unlisted_group +seed=8 +slice=1 +index_bit=6 +period_ns=0.833",
            "+test=hold_unlisted_group +seed=9 +slice=2 +index_bit=6 +period_ns=0.833",
            "+test=hold_unlisted_group +seed=10 +slice=3 +index_bit=6 +period_ns=0.833"]
timescale = "1ns/1ps"

# Slice port budgets, derived in the plan, section Floorplan
# Reset, wake and scan enable feed the root clock gate and come from spine registers beside the slice.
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
