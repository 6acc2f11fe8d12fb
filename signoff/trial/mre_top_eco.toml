# mre_top sign-off of the metal-only trial fix
include = ["signoff/mre_top.limits.toml", "flow/top/bumps.toml"]
design = "designs/trial/mre_top_eco.json"

# The 1.2 GHz grade: the core clock's period as the sign-off records it
[[goal]]
figure = "period_ns"
max = 0.833

[files]
synth = "build/eco_trial_top/synth.v"
def = "build/eco_trial_top/final.def"
gds = "build/eco_trial_top/final.gds"

# The fix starts from the release's routed layout and may change only wiring
[frozen]
start = "build/eco_trial_top/start.def"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.shift.sdc"]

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

# Temperature sensor, a black box with the team's own views
[[macro]]
name = "tsensor"
lef = "views/tsensor.lef"
lib = { slow = "views/tsensor_ss.lib", typical = "views/tsensor_tt.lib", fast = "views/tsensor_ff.lib" }
model = ["views/tsensor_stim_pkg.sv", "views/tsensor.sv"]

# Hardened slice, placed four times
[[macro]]
name = "mre_slice"
lef = "build/mre_slice/handoff/mre_slice.lef"
gds = "build/mre_slice/handoff/mre_slice.gds"
lib = { slow = "build/mre_slice/handoff/mre_slice_slow.lib", typical = "build/mre_slice/handoff/mre_slice_typical.lib", fast = "build/mre_slice/handoff/mre_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Descriptor bits 255:130 are reserved, and the engine ignores them
[[allow]]
what = "unread_input"
names = ["in_desc"]
reason = "in_desc bits 255:130 are reserved by the interface specification, section Packet descriptor, and are not read"

# Register port handshake and the sensor alarm
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_q", "u_reg_core.busy_q", "u_reg_core.done_q", "u_sensor.ALARM"]
reason = "the register port's request, busy and done levels of the four-phase handshake, and the sensor's asynchronous alarm, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_write", "u_reg_front.hold_addr", "u_reg_front.hold_wdata"]
reason = "held by the handshake: loaded only while the front end is idle and sees the core idle, and taken by the core after its synchronised request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.cmd_rdata"]
reason = "read data held by the core from before its done level rises until the request falls, and taken by the front end after its synchronised done level"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronisers"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through its synchroniser"
