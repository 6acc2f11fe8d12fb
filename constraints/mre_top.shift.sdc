# mre_top scan shift mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# Hold the scan enable and the test mode high, so that every chain shifts and the sensor clock mux passes clk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Sensor clock mux
# Disable the divided clock's arc through the mux, because test_mode holds it off here and it would read as gated data beside clk.
set_disable_timing -from B2 -to Y [get_cells u_sensor_clock_mux.u_mux]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# Derate SRAMs and the sensor by 10% either way, because their views hold one set of figures for every corner.
set typical_only [concat [get_cells u_sensor] [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival, 40% of the shift period
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_edge -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register_edge -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[36]}]

# Descriptor ingress and egress
set core_inputs [get_ports {in_valid in_desc[*] eg0_ready eg1_ready}]
set core_outputs [get_ports {in_ready eg0_valid eg0_desc[*] eg1_valid eg1_desc[*]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 4000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 4000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Crossings between reg_clk and clk
# Bound the request, done and held address and data to one core period and cut their hold checks, because the two clocks are asynchronous and each crossing is synchronised or held stable by the handshake.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the read data and the done level on their way back for the same reason.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous inputs
# Launch both resets at the clock that samples them, so that the bound below times them and the hold cut has paths to act on.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$register_edge 0 [get_ports reg_rst_n]
# Bound both resets to one core period and cut their hold checks, because each is asserted asynchronously and released through its own synchroniser.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# Bound the sensor alarm to one core period from the sensor pin, which starts the path itself, and cut its hold check, because the alarm changes at any time and enters through a synchroniser.
set_max_delay 833 -ignore_clock_latency -from [get_pins u_sensor/ALARM]
set_false_path -hold -from [get_pins u_sensor/ALARM]
