# Failing paths of a placed level at a given period

set level $::env(LEVEL)
set odb $::env(PLACED_ODB)
set out $::env(PATHS_OUT)
set period $::env(PERIOD_PS)
set part [expr {[string match *slice $level] ? "slice" : "top"}]
source flow/$part/settings.tcl

# Read the placed database with the functional constraints and an ideal clock at the given period
load_libraries
read_db $odb
load_timing $sdc_func
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$part eq "top"} {
  create_generated_clock -name sns_clk -source [get_ports clk] -divide_by 16 [get_pins u_sensor_clock_mux.u_mux/Y]
}
estimate_parasitics -placement

# Write every failing setup endpoint with its worst startpoint, in the sign-off's slack columns
set handle [open $out w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [expr {[get_property $path slack] / 1000.0}]
  puts $handle [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" $slack \
                  [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  incr count
}
close $handle
puts "placed paths: $level at $period ps, $count failing endpoints, worst [format %.1f [sta::worst_slack -max]] ps, written to $out"
