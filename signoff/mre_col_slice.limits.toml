# Moundbuilder-MRE column derivative, slice: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.7                  # the slice's share of the 2.5% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 2.0

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # the derivative's 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 20458                        # the released slice's area, which holds its cells at 53% utilisation
