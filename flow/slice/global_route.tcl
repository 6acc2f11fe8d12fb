# mre_slice global route

source [file dirname [info script]]/settings.tcl
load_built $build/8_cts.odb
set reports $build/reports

# Route globally on M2 to M6
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes and update them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Place the spare clusters in the space that repair has left
source $root/flow/spare_cells.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repaired.rpt
check_placement -verbose

# Report timing at both corners
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps at SS, hold %.1f ps at FF" $setup_slack $hold_slack]
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/9_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/9_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt

# Connect the supplies of the new cells and save
global_connect
write_db $build/9_global_route.odb
write_def $build/9_global_route.def
puts "global route: wrote $build/9_global_route.odb"

# Stop here unless the route is fit for detailed routing
if {$setup_slack < $route_gate_slack} {
  error "global route: setup slack $setup_slack ps is below $route_gate_slack ps, so detailed routing would not converge"
}
