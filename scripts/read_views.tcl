# Hand-off views read back

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set top_views build/mre_top/handoff
set slice_views build/mre_slice/handoff
set failures {}

# Read the kit's LEFs, the sensor's and both levels' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef views/tsensor.lef
read_lef $slice_views/mre_slice.lef
read_lef $top_views/mre_top.lef

# Compare each abstract with the outline of its level's whole sign-off run
proc run_figure {level name} {
  set handle [open build/signoff/$level/report.json]
  set text [read $handle]
  close $handle
  if {![regexp "\"$name\":\\s*(\[0-9.eE+-\]+)" $text -> value]} { return "" }
  return $value
}
set db [ord::get_db]
foreach level {mre_slice mre_top} {
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    lappend failures "the LEF has no macro $level"
    continue
  }
  set units [[$db getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set pins [llength [$master getMTerms]]
  set signed_width [run_figure $level die_width_um]
  set signed_height [run_figure $level die_height_um]
  puts [format "read views: %s LEF %.3f x %.3f um with %d pins, signed off at %s x %s um" $level $width $height $pins \
          $signed_width $signed_height]
  if {$signed_width eq "" || abs($width - $signed_width) > 0.001 || abs($height - $signed_height) > 0.001} {
    lappend failures "$level LEF outline differs from its sign-off run"
  }
}

# Read the corner's Liberty, the slice's view for the slice and the top's own view as a library
array set kit_corners {slow SS fast FF}
array set sensor_corners {slow ss fast ff}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$kit_corners($corner)_nldm_2*.lib*]] 0]
  }
}
read_liberty views/tsensor_$sensor_corners($corner).lib
read_liberty $slice_views/mre_slice_$corner.lib
read_liberty $top_views/mre_top_$corner.lib
set top_cell [get_lib_cells -quiet */mre_top]
if {$top_cell eq ""} {
  lappend failures "mre_top_$corner.lib has no cell mre_top"
} else {
  set lib_pins [llength [get_lib_pins -of_objects $top_cell]]
  set lef_pins [llength [[$db findMaster mre_top] getMTerms]]
  puts "read views: mre_top_$corner.lib has $lib_pins pins, the LEF $lef_pins"
  if {$lib_pins < $lef_pins - 2} {
    lappend failures "mre_top_$corner.lib has $lib_pins pins, the LEF $lef_pins with two supplies"
  }
}

# Time the top's netlist with its SPEF and func constraints, the slices as their Liberty view
read_verilog $top_views/mre_top.v
link_design mre_top
set slices [llength [get_cells -filter "ref_name == mre_slice" *]]
puts "read views: mre_top.v links with $slices slices and [llength [get_cells *]] instances"
if {$slices != 4} {
  lappend failures "mre_top.v links $slices slices"
}
read_spef $top_views/mre_top_$corner.spef
set ::clock_tree_built 1
read_sdc $top_views/mre_top.func.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
set check [dict get {slow max fast min} $corner]
set slack [sta::worst_slack -$check]
puts [format "read views: worst %s slack at %s %.1f ps" [dict get {max setup min hold} $check] $corner $slack]
if {$slack < 0} {
  lappend failures [format "%s slack %.1f ps at %s" $check $slack $corner]
}

# Read the shift constraints, which must name only what the netlist has
read_sdc $top_views/mre_top.shift.sdc
puts "read views: mre_top.shift.sdc read"

foreach failure $failures {
  puts "read views: $failure"
}
if {[llength $failures]} {
  puts "READ VIEWS FAIL: $corner"
  exit 1
}
puts "READ VIEWS PASS: $corner"
