# mre_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable at 0, since functional mode never shifts the chains
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]

# Drive and load at the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 100 [all_outputs]

# Port budgets against the mean clock arrival at the registers
set spine [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$spine -max 400 $inputs
set_input_delay {*}$spine -min 20 $inputs
set_output_delay {*}$spine -max 400 [all_outputs]
set_output_delay {*}$spine -min 0 [all_outputs]

# Reset, wake and scan enable feed the root clock gate, whose enable is checked against the gate's own early clock.
# The spine drives them from registers beside the slice, so they get a tighter budget than the data ports.
set_input_delay {*}$spine -max 250 [get_ports {rst_n wake scan_en}]
