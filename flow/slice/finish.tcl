# mre_slice fill and final files

source [file dirname [info script]]/settings.tcl
load_built $build/12_recover.odb
set reports $build/reports

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the cells by kind, leaving out fill and taps
set counts [dict create placed 0 fill 0 taps 0 macros 0 slvt 0 clock 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
  if {[string match TAPCELL* $master]} { dict incr counts taps; continue }
  if {[string match FILLER* $master] || [string match DECAP* $master]} { dict incr counts fill; continue }
  dict incr counts placed
  if {[string match *_SL $master]} { dict incr counts slvt }
  if {[string match clkbuf* [$inst getName]] || [string match *_clock_* [$inst getName]]} { dict incr counts clock }
}
dict for {key value} $counts { puts [format "finish: %-7s %6d" $key $value] }

# Check that the spares are as placed
source $root/flow/spare_check.tcl

# Save the final layout before extraction, which drops the router's patches
write_db $build/13_finish.odb
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "finish: wrote $build/final.odb, final.def and final.v"

# Check the wiring once the fill is in
detailed_route -check_only -output_drc $reports/13_final_drc.rpt

# Report timing at both corners on extracted wires
time_extracted 13_finish
puts [format "finish: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_insertion finish
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/13_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/13_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_electrical.rpt
