# mre_top global route

source [file dirname [info script]]/settings.tcl
load_built $build/10_cts.odb
set reports $build/reports
set block [ord::get_db_block]

# Route globally on M2 to M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -guide_file $reports/11_route.guide -congestion_iterations $route_iterations \
  -congestion_report_file $reports/11_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: before repair"
report_timing_at "global route" 11
report_slice_pin_share "global route"

# Repair on the global routes and update them, the slices' gate inputs bounded
# The scan enable's buffers are held meanwhile, because both modes hold the enable constant, so the timer sees neither
# slack nor slew on its tree, and this repair took one buffer of 40 loads down to BUFx2 (346 ps of slew at the sign-off).
global_route -start_incremental
bound_slice_pin_share
tighten_core_ports
set scan_enable_buffers [get_cells -quiet scan_enable_buffer_*]
set_dont_touch $scan_enable_buffers
repair_design
sensor_clock_latency slow
repair_timing -setup -setup_margin $setup_margin

# Give the slack above the margin back as smaller cells, because the engine may draw no more than release 1.1 besides its spares
repair_timing -recover_power 100 -setup_margin $setup_margin
sensor_clock_latency fast
repair_hold $hold_margin
release_slice_pin_share
release_core_ports
unset_dont_touch $scan_enable_buffers

# Buffer again any port that repair has wired straight to logic
puts "global route: buffered [buffer_ports] ports that met logic after repair"

# Place the spare clusters in the space that repair has left
source $root/flow/spare_cells.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_repaired.rpt
check_placement -verbose

# Count the nets whose vertical guides cross the sensor's middle, over it and in the strips beside it
set sensor [[$block findInst u_sensor] getBBox]
set middle [expr {([$sensor yMin] + [$sensor yMax]) / 2}]
set spine_west [[[$block findInst u_slice0] getBBox] xMax]
set spine_east [[[$block findInst u_slice2] getBBox] xMin]
set over {}
set beside {}
set guides [open $reports/11_route.guide]
set net ""
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
  if {[llength $line] != 5} continue
  lassign $line x1 y1 x2 y2 layer
  if {$y1 >= $middle || $y2 <= $middle || $y2 - $y1 < 2 * ($x2 - $x1)} continue
  if {$x2 <= $spine_west || $x1 >= $spine_east} continue
  if {$x1 >= [$sensor xMin] && $x2 <= [$sensor xMax]} {
    dict lappend over $layer $net
  } else {
    dict lappend beside $layer $net
  }
}
close $guides
foreach {name table} [list "over the sensor" $over "beside the sensor" $beside] {
  dict for {layer nets} $table {
    puts "global route: [llength [lsort -unique $nets]] nets cross the sensor's middle $name on $layer"
  }
}

# Report timing at both corners
estimate_parasitics -global_routing
lassign [report_timing_at "global route" 11] setup_slack hold_slack
report_slice_pin_share "global route"

# Connect the supplies of the new cells and save
global_connect
save_stage 11_global_route

# Stop here unless the route is fit for detailed routing
if {$setup_slack < $route_gate_slack} {
  error "global route: setup slack $setup_slack ps is below $route_gate_slack ps, so detailed routing would not converge"
}
