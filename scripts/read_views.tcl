# Hand-off views read back

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
# Views and sign-off runs of each module's level, the released engine's unless the environment names others
proc from_env {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set slice_views [from_env VIEW_SLICE_DIR build/mre_slice/handoff]
set top_views [from_env VIEW_TOP_DIR build/mre_top/handoff]
set runs [list mre_slice [from_env VIEW_SLICE_RUN build/signoff/mre_slice] mre_top [from_env VIEW_TOP_RUN build/signoff/mre_top]]
set views [dict get [list mre_slice $slice_views mre_top $top_views] $level]
set failures {}
file mkdir $out_dir

# Read the kit's LEFs, the SRAMs', the sensor's and both levels' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set srams {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
foreach sram $srams { read_lef $platform/lef/$sram.lef }
read_lef views/tsensor.lef
read_lef $slice_views/mre_slice.lef
read_lef $top_views/mre_top.lef

# Compare each abstract with the outline of its level's sign-off run
package require json
proc run_figure {level name} {
  set handle [open [dict get $::runs $level]/report.json]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report figures $name]} { return "" }
  return [dict get $report figures $name]
}
set db [ord::get_db]
foreach abstract {mre_slice mre_top} {
  set master [$db findMaster $abstract]
  if {$master eq "NULL"} {
    lappend failures "the LEF has no macro $abstract"
    continue
  }
  set units [[$db getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set pins [llength [$master getMTerms]]
  set signed_width [run_figure $abstract die_width_um]
  set signed_height [run_figure $abstract die_height_um]
  puts [format "read views: %s LEF %.3f x %.3f um with %d pins, signed off at %s x %s um" $abstract $width $height $pins \
          $signed_width $signed_height]
  if {$signed_width eq "" || abs($width - $signed_width) > 0.001 || abs($height - $signed_height) > 0.001} {
    lappend failures "$abstract LEF outline differs from its sign-off run"
  }
}

# Read the corner's Liberty, the kit's flops and clock gates from the level's copies
# OpenSTA clocks no register behind a kit clock gate whose SE is held at 1, so in shift the kit's own views would leave
# every register behind the slice's gate and the spine's gates untimed.
array set kit_corners {slow SS typical TT fast FF}
array set sensor_corners {slow ss typical tt fast ff}
set gate_libs [file dirname $views]/sta_libs
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$kit_corners($corner)_nldm_2*.lib*]] 0]
    if {$group eq "SEQ"} { set file $gate_libs/[file tail $file] }
    read_liberty $file
  }
}
foreach sram $srams { read_liberty $platform/lib/NLDM/$sram.lib }
read_liberty views/tsensor_$sensor_corners($corner).lib
read_liberty $slice_views/mre_slice_$corner.lib
read_liberty $top_views/mre_top_$corner.lib

# Compare the pins of each level's timing view with its abstract, which also has the two supplies
foreach abstract {mre_slice mre_top} {
  set cell [get_lib_cells -quiet ${abstract}_$corner/$abstract]
  if {$cell eq ""} {
    lappend failures "${abstract}_$corner.lib has no cell $abstract"
    continue
  }
  set lib_pins [llength [get_lib_pins -of_objects $cell]]
  set lef_pins [llength [[$db findMaster $abstract] getMTerms]]
  puts "read views: ${abstract}_$corner.lib has $lib_pins pins, the LEF $lef_pins"
  if {$lib_pins < $lef_pins - 2} {
    lappend failures "${abstract}_$corner.lib has $lib_pins pins, the LEF $lef_pins with two supplies"
  }
}

# Link the level's netlist, the top with the slices as their timing view
read_verilog $views/$level.v
link_design $level
if {$level eq "mre_top"} {
  set blocks [llength [get_cells -filter "ref_name == mre_slice" *]]
  set expected "4 slices"
} else {
  set blocks [llength [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]]
  set expected "8 SRAMs"
}
puts "read views: $level.v links with $blocks of $expected and [llength [get_cells -hierarchical *]] instances"
if {$blocks != [lindex $expected 0]} {
  lappend failures "$level.v links $blocks, not $expected"
}

# Time it with its SPEF and this mode's constraints
read_spef $views/${level}_$corner.spef
read_sdc $views/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Check that the SPEF annotates every net with a load
set annotation_file $out_dir/annotation_${level}_${mode}_$corner.txt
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
set unconstrained_file $out_dir/unconstrained_${level}_${mode}_$corner.txt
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
puts "read views: $level $mode at $corner leaves [llength $untimed] endpoints untimed, list in $unconstrained_file"
if {[llength $untimed]} {
  lappend failures "[llength $untimed] endpoints untimed in $mode at $corner, such as [lindex $untimed 0]"
}

# Compare setup and hold with the sign-off's own at this mode and corner, within the record's tolerance
set period [run_figure $level period_ns]
set row [list $level $mode $corner]
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  set figure ${kind}_slack_${mode}_$kit_corners($corner)_ns
  set slack [sta::worst_slack -$check]
  set signed [run_figure $level $figure]
  lappend row [format %.1f $slack]
  if {$signed eq "" || $period eq ""} {
    lappend failures "the sign-off run of $level gives no $figure or period_ns"
    lappend row none
    continue
  }
  set signed [expr {$signed * 1000}]
  set tolerance [expr {0.02 * $period * 1000}]
  lappend row [format %.1f $signed]
  puts [format "read views: worst %s slack of %s in %s at %s %+.1f ps, sign-off %+.1f ps, tolerance %.1f ps" \
          $kind $level $mode $corner $slack $signed $tolerance]
  if {abs($slack - $signed) > $tolerance} {
    lappend failures [format "%s slack %+.1f ps differs from the sign-off's %+.1f ps by more than %.1f ps" \
                        $kind $slack $signed $tolerance]
  }
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps in %s at %s" $kind $slack $mode $corner]
  }
}

# Leave this session's figures for the summary over all corners
lappend row [llength $failures]
set handle [open $out_dir/figures_${level}_${mode}_$corner.tsv w]
puts $handle [join $row \t]
close $handle

foreach failure $failures {
  puts "read views: $failure"
}
if {[llength $failures]} {
  puts "READ VIEWS FAIL: $level $mode at $corner"
  exit 1
}
puts "READ VIEWS PASS: $level $mode at $corner"
