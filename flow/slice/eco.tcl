# mre_slice timing ECO on the routed slice

source [file dirname [info script]]/settings.tcl
load_built $build/10_detail_route.odb
set reports $build/reports

# Time the routed slice on extracted wires
time_extracted 11_eco
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at FF" $setup_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair hold, and setup only where it fails, so that the rest of the routed slice stays as it is
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# Repair hold in shift mode too, because its inputs have no minimum delay where the functional mode has 20 ps
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
puts [format "eco: shift mode, hold %.1f ps at FF" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Route the changed nets again, since the detailed router keeps the sound wires
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_iterations $route_iterations
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
check_placement -verbose

# Connect the supplies of the new cells and save before extraction
global_connect
write_db $build/11_eco.odb
write_def $build/11_eco.def
puts "eco: wrote $build/11_eco.odb"

# Report timing at both corners on extracted wires
time_extracted 11_eco
puts [format "eco: after, shift mode, setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_insertion eco
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/11_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/11_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical.rpt
