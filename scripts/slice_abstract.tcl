# mre_slice views for the top

source [file dirname [info script]]/../flow/slice/settings.tcl
set corner $::env(CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "7_detail_place"}]
set views $build/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "abstract"}]
set routed [expr {$source eq "final"}]
file mkdir $views

# Read one corner alone, because a second loaded corner leaks its clock-to-output into this view
array set corner_names {slow SS typical TT fast FF}
foreach file [corner_libraries $corner_names($corner)] { read_liberty $file }
foreach sram $srams {
  read_liberty [expr {$corner eq "fast" ? [sram_copy $sram] : "$platform/lib/NLDM/$sram.lib"}]
}
read_db $build/$source.odb

# Time without the spine's driving cell, which would be counted into every arc
set source_sdc [open $sdc_func]
set text [read $source_sdc]
close $source_sdc
set views_sdc $views/mre_slice.views.sdc
set out [open $views_sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $out

# Time the placed slice on estimated wires, the routed one behind its tree on the hand-off's parasitics
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  read_spef $views/mre_slice_$corner.spef
} else {
  read_sdc $views_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view and, once, the LEF and the routed slice's netlist
write_timing_model -library_name mre_slice_$corner $views/mre_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mre_slice.lef
  if {$routed} {
    write_verilog -remove_cells {FILLER* TAPCELL*} $views/mre_slice.v
  }
}
puts "abstract: wrote the $corner view in $views"
