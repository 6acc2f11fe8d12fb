# Hand-off views read back

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set top_views build/mre_top/handoff
set slice_views build/mre_slice/handoff
set gate_libs build/mre_top/sta_libs
set failures {}
file mkdir $out_dir

# Read the kit's LEFs, the sensor's and both levels' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef views/tsensor.lef
read_lef $slice_views/mre_slice.lef
read_lef $top_views/mre_top.lef

# Compare each abstract with the outline of its level's sign-off run
package require json
proc run_figure {level name} {
  set handle [open build/signoff/$level/report.json]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report figures $name]} { return "" }
  return [dict get $report figures $name]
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
# Read the kit's flops and clock gates from the hand-off's copies, because with the kit's own views OpenSTA clocks no
# register behind a clock gate in shift.
array set kit_corners {slow SS fast FF}
array set sensor_corners {slow ss fast ff}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$kit_corners($corner)_nldm_2*.lib*]] 0]
    if {$group eq "SEQ"} { set file $gate_libs/[file tail $file] }
    read_liberty $file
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

# Time the top's netlist with its SPEF and this mode's constraints, the slices as their Liberty view
read_verilog $top_views/mre_top.v
link_design mre_top
set slices [llength [get_cells -filter "ref_name == mre_slice" *]]
puts "read views: mre_top.v links with $slices slices and [llength [get_cells *]] instances"
if {$slices != 4} {
  lappend failures "mre_top.v links $slices slices"
}
read_spef $top_views/mre_top_$corner.spef
read_sdc $top_views/mre_top.$mode.sdc
set_propagated_clock [all_clocks]

# Check that the SPEF annotates every net with a load
set annotation_file $out_dir/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [split [read $handle] "\n"]
close $handle
set bare {}
foreach line $annotation {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net in {"" NULL}} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend bare $name }
}
if {![string match "Found * unannotated drivers*" [lindex $annotation 0]]} {
  lappend failures "no parasitic annotation report in $annotation_file"
}
puts "read views: [llength $bare] loaded nets without parasitics"
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded nets without parasitics, such as the one driven by [lindex $bare 0]"
}

# Count the endpoints that no setup check reaches
# The timer also lists the alarm synchroniser's input, whose hold check alone is cut, so a listed endpoint with a setup slack counts as timed.
set unconstrained_file $out_dir/unconstrained_${mode}_$corner.txt
check_setup -unconstrained_endpoints -verbose > $unconstrained_file
set untimed {}
set handle [open $unconstrained_file]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
  if {$endpoint eq "" || [get_property $endpoint slack_max] eq "INF"} { lappend untimed $name }
}
close $handle
puts "read views: $mode at $corner leaves [llength $untimed] endpoints untimed, list in $unconstrained_file"
if {[llength $untimed]} {
  lappend failures "[llength $untimed] endpoints untimed in $mode at $corner, such as [lindex $untimed 0]"
}

# Compare the worst slack with the sign-off's own at this mode and corner, within the record's tolerance
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]
set figure ${kind}_slack_${mode}_$kit_corners($corner)_ns
set slack [sta::worst_slack -$check]
set signed [run_figure mre_top $figure]
set period [run_figure mre_top period_ns]
if {$signed eq "" || $period eq ""} {
  lappend failures "the sign-off run of mre_top gives no $figure or period_ns"
} else {
  set signed [expr {$signed * 1000}]
  set tolerance [expr {0.02 * $period * 1000}]
  puts [format "read views: worst %s slack in %s at %s %+.1f ps, sign-off %+.1f ps, tolerance %.1f ps" \
          $kind $mode $corner $slack $signed $tolerance]
  if {abs($slack - $signed) > $tolerance} {
    lappend failures [format "%s slack %+.1f ps differs from the sign-off's %+.1f ps by more than %.1f ps" \
                        $kind $slack $signed $tolerance]
  }
}
if {$slack < 0} {
  lappend failures [format "%s slack %.1f ps in %s at %s" $kind $slack $mode $corner]
}

foreach failure $failures {
  puts "read views: $failure"
}
if {[llength $failures]} {
  puts "READ VIEWS FAIL: $mode at $corner"
  exit 1
}
puts "READ VIEWS PASS: $mode at $corner"
