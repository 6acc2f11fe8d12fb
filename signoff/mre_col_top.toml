# mre_col_top sign-off configuration: module mre_top in the column derivative's outline, with mre_col_slice's views
# The limits hold the 833 ps period themselves, so no period goal is added.
include = ["signoff/mre_col_top.limits.toml", "flow/levels/mre_col_top.bumps.toml"]
design = "designs/mre_top.json"

[files]
synth = "build/mre_col_top/synth.v"
def = "build/mre_col_top/final.def"
gds = "build/mre_col_top/final.gds"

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

# Hardened slice, placed four times, from mre_col_slice's hand-off and its own whole sign-off run
[[macro]]
name = "mre_slice"
lef = "build/mre_col_slice/handoff/mre_slice.lef"
gds = "build/mre_col_slice/handoff/mre_slice.gds"
lib = { slow = "build/mre_col_slice/handoff/mre_slice_slow.lib", typical = "build/mre_col_slice/handoff/mre_slice_typical.lib", fast = "build/mre_col_slice/handoff/mre_slice_fast.lib" }
report = "build/signoff/mre_col_slice/report.json"

# The sign-off takes figures only from the design's own bench, so the shares and the rate of the next two benches are
# bounded by the benches themselves and by tests/cases/egress_share.sh
# Egress share with both ports ready, on the top's ports: from an idle engine, after a stall of both ports, across the
# end of a list, with three, two and one loaded slices, and with each port stalled alone
[[extra_bench]]
top = "egress_share_tb"
files = ["tb/egress_share_tb.sv"]
plusargs = ["+test=idle_start +seed=1 +period_ns=0.833", "+test=idle_start +seed=4 +period_ns=0.833", "+test=stalled_start +seed=2 +period_ns=0.833", "+test=handover +seed=3 +period_ns=0.833",
            "+test=three_loaded +seed=1 +period_ns=0.833", "+test=two_loaded +seed=2 +period_ns=0.833", "+test=one_loaded +seed=3 +period_ns=0.833", "+test=drain +seed=3 +period_ns=0.833",
            "+test=drain +seed=6 +period_ns=0.833", "+test=eg0_stalled +seed=1 +period_ns=0.833", "+test=eg1_stalled +seed=2 +period_ns=0.833"]
timescale = "1ns/1ps"

# Egress rate with two long lists and a third slice that sends one copy every few cycles, so that the number of loaded
# slices changes often: two copies at every edge
# Scan port gates of the slice chains in both modes, which no functional bench drives
[[extra_bench]]
top = "scan_port_tb"
files = ["tb/scan_port_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.833"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "egress_rate_tb"
files = ["tb/egress_rate_tb.sv"]
plusargs = ["+spacing=2 +period_ns=0.833", "+spacing=3 +period_ns=0.833", "+spacing=4 +period_ns=0.833", "+spacing=6 +period_ns=0.833"]
timescale = "1ns/1ps"

# Collisions at the top's ports: a group write beside another group's list, a register-port reset that meets a group
# write waiting for a hold, SENSOR_STATUS at the end of a conversion, the copy cycles that a template access takes
# (in every slice) and the group hold's STATUS bit 2 (unlisted group on two index bits, queued copies, last receiver)
[[extra_bench]]
top = "collision_tb"
files = ["tb/collision_tb.sv"]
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

# Soak run of the locked testbench with one more seed: with the fair egress rule the soak runs of the design's own bench
# no longer reach a template access while a second node is in flight (the survivor at mre_slice_walker.sv:533), and this
# one does
[[extra_bench]]
top = "mre_tb"
files = ["tb/mre_ref_pkg.sv", "tb/mre_ref_model.sv", "tb/mre_tb.sv"]
inc = ["tb"]
plusargs = ["+test=soak +seed=6 +period_ns=0.833"]
timescale = "1ns/1ps"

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
