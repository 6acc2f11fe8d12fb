# mre_top timing ECO on the routed top

source [file dirname [info script]]/settings.tcl
load_built $build/12_detail_route.odb
set reports $build/reports

# Time the routed top on extracted wires
time_extracted 13_eco
lassign [report_timing_at "eco: before" 13] setup_slack hold_slack

# Repair setup only where it fails, with the core clock's ports as the flat run reads them, then hold, so that the
# rest of the routed top stays as it is
sensor_clock_latency slow
tighten_core_ports
set flat_setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: setup %.1f ps at SS with the flat run's port budgets" $flat_setup_slack]
if {$setup_slack < 0 || $flat_setup_slack < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
release_core_ports
sensor_clock_latency fast
repair_hold $eco_hold_margin

# Repair hold in shift mode too, whose inputs have no minimum delay
load_shift_timing
puts [format "eco: shift mode, hold %.1f ps at FF" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_hold $eco_hold_margin

# Repair slew and capacitance on the nets that the hold buffers lengthened
load_func_timing
repair_design

# Buffer again any port that repair has wired straight to logic
puts "eco: buffered [buffer_ports] ports that met logic after repair"
detailed_placement

# Route the changed nets again, since the detailed router keeps the sound wires
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_iterations $route_iterations
detailed_route -output_drc $reports/13_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
check_placement -verbose

# Connect the supplies of the new cells and save before extraction
global_connect
save_stage 13_eco

# Report timing at both corners on extracted wires
load_func_timing
time_extracted 13_eco
report_timing_at "eco: after" 13
report_clocks eco
report_slice_clocks eco
