# mre_top detailed placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/8_scan_stitch.odb
load_timing $sdc_func
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers
set reports $build/reports
file mkdir $reports

# Put a kept buffer at every port that meets logic directly, beside the port at the spine's edge
puts "detail place: buffered [buffer_ports] ports that met logic"
set block [ord::get_db_block]

# Move each clock gate to the middle of the registers it drives, so that its branch of the tree starts inside its bank
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term getInst] eq $inst} continue
    lassign [$term getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "detail place: clock gate [$inst getName] drives nothing" }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gates
}
puts "detail place: moved $gates clock gates to their registers"

# Bound the slices' gate inputs for repair
estimate_parasitics -placement
report_slice_pin_share "detail place"
bound_slice_pin_share

# Repair slew, capacitance and fanout, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
puts "detail place: after repair_design"
report_worst_slack -max -digits 1

# Repair setup at the slow corner and legalise again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at both corners, with the sign-off's constraints alone
estimate_parasitics -placement
report_slice_pin_share "detail place"
release_slice_pin_share
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1 > $reports/9_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/9_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt
report_design_area

# Count the spine's cells as placed, without taps, and the share of SLVT
set placed 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr placed
  if {[string match *_SL $master]} { incr slvt }
}
puts [format "detail place: %d cells placed in the spine, %.1f%% SLVT" $placed [expr {100.0 * $slvt / $placed}]]

# Save
save_stage 9_detail_place
write_verilog $build/9_detail_place.v
