# mre_top views for integration

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set views $build/handoff
file mkdir $views

# Read one corner alone, because a second loaded corner leaks its clock-to-output into this view
array set kit_corners {slow SS typical TT fast FF}
array set sensor_corners {slow ss typical tt fast ff}
foreach file [corner_libraries $kit_corners($corner)] { read_liberty $file }
read_liberty $root/views/tsensor_$sensor_corners($corner).lib
read_liberty $build/views/mre_slice_$corner.lib
read_db $build/final.odb

# Time without the driving cell at the ports, which would be counted into every arc
set source_sdc [open $sdc_func]
set text [read $source_sdc]
close $source_sdc
set views_sdc $views/mre_top.views.sdc
set out [open $views_sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $out

# Time the routed top behind its tree on the handed-off parasitics
read_spef $views/mre_top_$corner.spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view and, once, the LEF and the netlist
write_timing_model -library_name mre_top_$corner $views/mre_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mre_top.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mre_top.v
}
puts "handoff: wrote the $corner view in $views"
