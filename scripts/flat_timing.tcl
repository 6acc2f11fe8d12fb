# Flat timing across the slice and the top

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set failures {}
file mkdir $out_dir

# Take each level's netlist and parasitics from its whole sign-off run, which the make target has matched to the layout
proc level_files {level corner} {
  set run [expr {[info exists ::env(FLAT_RUN_$level)] ? $::env(FLAT_RUN_$level) : "build/signoff/$level"}]
  set netlist $run/layout/final.v
  set spef $run/parasitics/$corner.spef
  if {![file exists $netlist] || ![file exists $spef]} {
    return [list $netlist $spef "missing: no sign-off extraction of $level at $corner"]
  }
  return [list $netlist $spef "sign-off extraction"]
}

set slice_files [level_files mre_slice $corner]
set top_files [level_files mre_top $corner]
foreach level {mre_slice mre_top} files [list $slice_files $top_files] {
  lassign $files netlist spef source
  puts "flat timing: $level netlist $netlist, parasitics [expr {$spef eq "" ? "none" : $spef}] ($source)"
  if {![file exists $netlist]} {
    lappend failures "$level has no final netlist ($netlist)"
  }
  if {$spef eq "" || ![file exists $spef]} {
    lappend failures "$level has no parasitics at $corner"
  }
}
if {![file exists [lindex $slice_files 0]] || ![file exists [lindex $top_files 0]]} {
  foreach failure $failures { puts "flat timing: $failure" }
  puts "FLAT TIMING FAIL: $mode $corner, inputs missing"
  exit 1
}

# Read the kit's cells, the SRAMs and the sensor at this corner
set corner_libs [list]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    # Take the oldest release of a group, because the kit holds two of SIMPLE_RVT at FF and the sign-off reads the first
    lappend corner_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
set sensor_lib [dict get {SS views/tsensor_ss.lib FF views/tsensor_ff.lib} $corner]
foreach lib [concat $corner_libs [glob $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x64.lib \
                                     $platform/lib/NLDM/fakeram_256x128.lib] $sensor_lib] {
  read_liberty $lib
}

# Link the top with the slice netlists under it
read_verilog [lindex $slice_files 0]
read_verilog [lindex $top_files 0]
link_design mre_top
set linked [lsort [lmap cell [get_cells -filter "ref_name == mre_slice" *] { get_full_name $cell }]]
if {$linked ne $slice_instances} {
  puts "FLAT TIMING FAIL: $mode $corner, the top holds slices {$linked}"
  exit 1
}
puts "flat timing: linked mre_top with [llength [get_cells -hierarchical *]] instances, fill and taps included"

# Read parasitics, the slice's once for each instance
foreach instance $slice_instances {
  read_spef -path $instance [lindex $slice_files 1]
}
if {[lindex $top_files 1] ne ""} {
  read_spef [lindex $top_files 1]
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc constraints/mre_top.$mode.sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, because a load set by the constraints is timed wrongly until they are read after it
foreach instance $slice_instances {
  read_spef -path $instance [lindex $slice_files 1]
}
if {[lindex $top_files 1] ne ""} {
  read_spef [lindex $top_files 1]
}

# Count loaded nets that no parasitics reach
report_parasitic_annotation -report_unannotated > $out_dir/unannotated.rpt
set handle [open $out_dir/unannotated.rpt]
set unannotated 0
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
close $handle
puts "flat timing: $unannotated loaded nets without parasitics"
if {$unannotated > 0} {
  lappend failures "$unannotated loaded nets have no parasitics"
}

# Look for unclocked and unconstrained endpoints
check_setup -verbose -no_clock > $out_dir/unclocked.rpt
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.rpt
set counts {}
foreach name {unclocked unconstrained} {
  set handle [open $out_dir/$name.rpt]
  set text [read $handle]
  close $handle
  set count 0
  foreach {line number} [regexp -all -inline -line {^Warning: There (?:is|are) (\d+)} $text] {
    incr count $number
  }
  dict set counts $name $count
}

# Leave out the spare flops, whose clock pins are tied on purpose so that they draw no clock power
# Every pin of the report must be listed, so that a pin that the count misses fails the check.
set handle [open $out_dir/unclocked.rpt]
set pins [regexp -all -inline -line {^\s+(\S+/\S+)$} [read $handle]]
close $handle
set spare_pins 0
set other_pins {}
foreach {line pin} $pins {
  if {[regexp {(^|/)spare_c\d+_dff_\d+/CLK$} $pin]} { incr spare_pins } else { lappend other_pins $pin }
}
if {$spare_pins + [llength $other_pins] != [dict get $counts unclocked]} {
  lappend failures "the unclocked report lists [expr {$spare_pins + [llength $other_pins]}] pins for [dict get $counts unclocked]"
}
set unclocked [llength $other_pins]
puts "flat timing: $unclocked unclocked registers besides $spare_pins tied spare flops, [dict get $counts unconstrained] unconstrained endpoints (see $out_dir)"
if {$unclocked > 0} {
  lappend failures "$unclocked registers have no clock, such as [lindex $other_pins 0]"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f ps  %s -> %s" [get_property $path slack] $start $end]
}

# Report the paths that cross each slice boundary, both ways
set slice_inputs {in_valid in_desc[*] out_credit wake rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_en scan_in[*]}
set slice_outputs {in_credit out_valid out_desc[*] cfg_ack cfg_rdata[*] busy scan_out[*]}
set crossing_rows {}
file delete $out_dir/crossing.rpt
foreach instance $slice_instances {
  foreach direction {into out_of} names [list $slice_inputs $slice_outputs] {
    set pins [get_pins [lmap name $names { string cat $instance/$name }]]
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend failures "no $check path runs $direction $instance"
        continue
      }
      set path [lindex $paths 0]
      lappend crossing_rows [list $instance $direction [dict get {max setup min hold} $check] [get_property $path slack] [path_line $path]]
      report_checks -path_delay $check -through $pins -fields {slew cap fanout} -digits 1 >> $out_dir/crossing.rpt
    }
  }
}

# Report each slice port group over the four copies, against the budget that the slice was signed off with
set port_groups {
  ingress       into   {in_valid in_desc[*]}
  credits       into   {out_credit}
  credits       out_of {in_credit}
  egress        out_of {out_valid out_desc[*]}
  configuration into   {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  configuration out_of {cfg_ack cfg_rdata[*]}
  wake_busy     into   {wake}
  wake_busy     out_of {busy}
  reset         into   {rst_n}
  scan          into   {scan_en scan_in[*]}
  scan          out_of {scan_out[*]}
}
set group_rows {}
set handle [open $out_dir/port_groups.tsv w]
puts $handle "mode\tcorner\tgroup\tdirection\tcheck\tslack_ps\tpath"
foreach {group direction names} $port_groups {
  set pins {}
  foreach instance $slice_instances {
    foreach name $names { lappend pins {*}[get_pins -quiet $instance/$name] }
  }
  if {$pins eq ""} {
    lappend failures "port group $group matches no slice pin"
    continue
  }
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
    set check_name [dict get {max setup min hold} $check]
    if {[llength $paths] == 0} {
      lappend group_rows [list $group $direction $check_name "none" ""]
      puts $handle "$mode\t$corner\t$group\t$direction\t$check_name\tnone\t"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend group_rows [list $group $direction $check_name $slack [path_line $path]]
    puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s -> %s" $mode $corner $group $direction $check_name $slack \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $handle

# Report the sensor interface, its request and reading on the sensor clock and its alarm against the bound
proc clocked_by {text side} {
  set label [dict get {startpoint Startpoint endpoint Endpoint} $side]
  if {[regexp "$label: \\S+\\s*\\(\[^)\]*clocked by (\\S+)\\)" $text -> clock]} { return $clock }
  if {[regexp "$label: \\S+\\s*\\((\[^)\]*)\\)" $text -> kind]} { return $kind }
  return "no clock"
}
set sensor_rows {}
set sensor_ends [list \
  REQ   -to   [get_pins u_sensor/REQ] \
  DATA  -from [get_pins u_sensor/DATA[*]] \
  DONE  -from [get_pins u_sensor/DONE] \
  ALARM -from [get_pins u_sensor/ALARM]]
file delete $out_dir/sensor.rpt
foreach {name side pins} $sensor_ends {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check $side $pins -group_path_count 1 -sort_by_slack]
    set check_name [dict get {max setup min hold} $check]
    if {[llength $paths] == 0} {
      lappend sensor_rows [format "  %-5s %-5s no path" $name $check_name]
      # Judge the sensor in the functional mode, where the alarm alone has its hold check cut
      if {$mode eq "func" && !($name eq "ALARM" && $check eq "min")} {
        lappend failures "sensor $name has no $check_name path"
      }
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    with_output_to_variable text { report_checks -path_delay $check $side $pins -fields {slew cap fanout} -digits 1 }
    set handle [open $out_dir/sensor.rpt a]
    puts $handle $text
    close $handle
    lappend sensor_rows [format "  %-5s %-5s %8.1f ps  launch %s, capture %s  %s -> %s" $name $check_name $slack \
                           [clocked_by $text startpoint] [clocked_by $text endpoint] \
                           [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures [format "sensor %s %s slack %.1f ps" $name $check_name $slack]
    }
  }
}

# Read the sign-off's per-level figures, where a run left them
proc signoff_figure {level name} {
  set run [expr {[info exists ::env(FLAT_RUN_$level)] ? $::env(FLAT_RUN_$level) : "build/signoff/$level"}]
  set report $run/report.json
  if {![file exists $report]} { return "none" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp "\"$name\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    set figure [format "%.1f" [expr {$value * 1000.0}]]
    return $figure
  }
  return "none"
}

# Print the table, with each module's column under its level's name
set level_names [expr {[info exists ::env(FLAT_LEVELS)] ? $::env(FLAT_LEVELS) : "mre_slice mre_top"}]
puts ""
puts [format "%-34s %10s %14s %14s" "$mode $corner (ps)" "flat" {*}$level_names]
foreach check {setup hold} slack [list $setup_slack $hold_slack] {
  set name ${check}_slack_${mode}_${corner}_ns
  puts [format "%-34s %10.1f %14s %14s" "worst $check slack" $slack \
          [signoff_figure mre_slice $name] [signoff_figure mre_top $name]]
}
puts [format "%-34s %10.1f" "setup TNS" $setup_tns]
puts ""
puts "worst setup path: [path_line [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]]"
puts "worst hold path:  [path_line [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]]"
puts ""
puts "slice port groups over the four copies:"
foreach row $group_rows {
  lassign $row group direction check slack line
  if {$slack eq "none"} {
    puts [format "  %-13s %-6s %-5s no path in this mode" $group $direction $check]
  } else {
    puts [format "  %-13s %-6s %-5s %s" $group $direction $check $line]
  }
}
puts ""
puts "sensor interface:"
foreach row $sensor_rows { puts $row }
puts ""
puts "paths across the slice boundary:"
foreach row $crossing_rows {
  lassign $row instance direction check slack line
  puts [format "  %-8s %-6s %-5s %s" $instance $direction $check $line]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps %s %s" $check $slack $direction $instance]
  }
}

# Judge the run
if {$setup_slack < 0} {
  lappend failures [format "setup slack is %.1f ps" $setup_slack]
}
if {$hold_slack < 0} {
  lappend failures [format "hold slack is %.1f ps" $hold_slack]
}
set handle [open $out_dir/summary.tsv w]
puts $handle "$mode\t$corner\t$setup_slack\t$hold_slack\t$setup_tns\t[llength $failures]"
close $handle
puts ""
foreach failure $failures {
  puts "flat timing: $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL: $mode $corner"
  exit 1
}
puts [format "FLAT TIMING PASS: %s %s, setup %.1f ps, hold %.1f ps" $mode $corner $setup_slack $hold_slack]
