# mre_slice detailed placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/6_scan_stitch.odb
load_timing $sdc_func
routing_layers
set_wire_rc -clock -layer M5
set reports $build/reports
file mkdir $reports

# Put a kept buffer at every port that meets logic directly, because repair leaves some ports wired straight to gates
set block [ord::get_db_block]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$name in {clk scan_en} || [$net getSigType] in {POWER GROUND}} continue
  set logic 0
  foreach term [$net getITerms] {
    if {![regexp {^BUF} [[[$term getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$label]
  set inner [odb::dbNet_create $block ${label}_port]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set port_y [ord::dbu_to_microns [[$port getBBox] yMin]]
  $buffer setLocation [ord::microns_to_dbu [expr {$core_right - 2}]] [ord::microns_to_dbu $port_y]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
puts "detail place: buffered $port_buffers ports that met logic"

# Place the spare clusters
source $root/flow/spare_cells.tcl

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

# Report timing at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/7_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/7_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
report_design_area

# Count placed cells by class, without taps, and the core's utilization with taps and macros
set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0 macros 0 slvt 0]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { dict incr counts macros; continue }
  if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
}
set core [[$block getCoreArea] area]
set utilization [expr {100.0 * $used / $core}]
dict for {key value} $counts { puts [format "detail place: %-8s %6d" $key $value] }
puts [format "detail place: slvt share %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "detail place: utilization %.1f%% of the core, with taps and macros" $utilization]

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/7_detail_place.odb
write_def $build/7_detail_place.def
write_verilog $build/7_detail_place.v
puts "detail place: wrote $build/7_detail_place.odb"
