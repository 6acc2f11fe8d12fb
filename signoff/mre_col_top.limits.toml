# Moundbuilder-MRE column derivative, top: the specification's limits for the spine and the assembled engine
kind = "block"
kit = "asap7"
cells = 32000                      # twice the spine's 16,000-cell estimate

[limits]
ir_drop_pct = 1.8                  # the top's share of the 2.5% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.tsensor = 0.378           # 0.6 mA at 0.63 V; the SRAMs' 2 mW each counts in each slice copy's own run

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # the derivative's 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["sns_clk"]
modes = ["func"]
period_ns = 13.328                 # core clock divided by 16
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_egress_copies_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_first_copy_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 110400                       # four on-grid slices, the released 64.8 um spine, margins and channel at 0.77
