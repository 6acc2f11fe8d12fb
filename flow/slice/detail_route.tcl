# mre_slice detailed route

source [file dirname [info script]]/settings.tcl
load_built $build/9_global_route.odb
set reports $build/reports

# Route in detail on the global routes
detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set violations [detailed_route -check_only]
puts "detail route: done"

# Connect the supplies and save before extraction, which drops the router's patches
global_connect
write_db $build/10_detail_route.odb
write_def $build/10_detail_route.def
puts "detail route: wrote $build/10_detail_route.odb"

# Report timing at both corners on extracted wires
time_extracted 10_detail_route
puts [format "detail route: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_insertion "detail route"
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/10_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/10_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt
