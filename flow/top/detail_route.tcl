# mre_top detailed route

source [file dirname [info script]]/settings.tcl
load_built $build/11_global_route.odb
set reports $build/reports

# Route in detail on the global routes
detailed_route -output_drc $reports/12_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
puts "detail route: done"

# Connect the supplies and save before extraction, which drops the router's patches
global_connect
save_stage 12_detail_route

# Report timing at both corners on extracted wires
time_extracted 12_detail_route
report_timing_at "detail route" 12
report_clocks "detail route"
report_slice_clocks "detail route"
