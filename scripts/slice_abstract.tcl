# mre_slice abstract views

source [file dirname [info script]]/../flow/slice/settings.tcl
set corner $::env(CORNER)
set abstract $build/abstract
file mkdir $abstract

# Read one corner alone, because a second loaded corner leaks its clock-to-output into this view
array set corner_names {slow SS typical TT fast FF}
foreach file [corner_libraries $corner_names($corner)] { read_liberty $file }
foreach sram $srams {
  read_liberty [expr {$corner eq "fast" ? [sram_copy $sram] : "$platform/lib/NLDM/$sram.lib"}]
}
read_db $build/7_detail_place.odb

# Time without the spine's driving cell, which would be counted into every arc
set source [open $sdc_func]
set text [read $source]
close $source
set views_sdc $abstract/mre_slice.views.sdc
set out [open $views_sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $out
read_sdc $views_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view and, once, the LEF
write_timing_model -library_name mre_slice_$corner $abstract/mre_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/mre_slice.lef
}
puts "abstract: wrote the $corner view in $abstract"
