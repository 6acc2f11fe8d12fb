# mre_top fill and final files

source [file dirname [info script]]/settings.tcl
load_built $build/14_recover.odb
set reports $build/reports

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the spine's cells by kind, leaving out fill and taps
set counts [dict create placed 0 fill 0 taps 0 macros 0 slvt 0 clock 0 hold 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
  if {[string match TAPCELL* $master]} { dict incr counts taps; continue }
  if {[string match FILLER* $master] || [string match DECAP* $master]} { dict incr counts fill; continue }
  dict incr counts placed
  if {[string match *_SL $master]} { dict incr counts slvt }
  if {[string match clkbuf* $name] || [string match *clock* $name] || [string match clknet* $name]} { dict incr counts clock }
  if {[string match hold* $name]} { dict incr counts hold }
}
dict for {key value} $counts { puts [format "finish: %-7s %6d" $key $value] }

# Check that the spares are as placed
source $root/flow/spare_check.tcl

# Save the final layout before extraction, which drops the router's patches
write_db $build/15_finish.odb
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "finish: wrote $build/final.odb, final.def and final.v"

# Check the wiring once the fill is in
detailed_route -check_only -output_drc $reports/15_final_drc.rpt

# Report timing at both corners on extracted wires
time_extracted 15_finish
report_timing_at finish 15
report_clocks finish
report_gate_clocks finish
report_slice_clocks finish
