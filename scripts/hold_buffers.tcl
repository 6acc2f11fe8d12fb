# Hold buffers of the top by path class

source [file dirname [info script]]/../flow/top/settings.tcl
set source [expr {[info exists ::env(HOLD_SOURCE)] ? $::env(HOLD_SOURCE) : "final"}]
set out $::env(HOLD_OUT)
load_built $build/$source.odb

# Time on the flow's own extraction of the routed top
set spef $build/15_finish.spef
if {![file exists $spef]} { error "hold buffers: no $spef" }
read_spef $spef
sensor_clock_latency fast

# Classify the path through each hold buffer by its two ends
proc path_class {start_kind end_kind start end end_pin start_clock end_clock} {
  if {[string match */SI $end_pin]} { return "scan shift" }
  if {[string match scan_in* $start] || [string match scan_out* $end]} { return "scan port" }
  if {[string match u_slice* $start] || [string match u_slice* $end]} { return "slice port" }
  if {[string match "*port*" $start_kind] || [string match "*port*" $end_kind]} { return "top port" }
  if {$start_clock ne $end_clock} { return "crossing" }
  return "spine function"
}

set table [open $out w]
puts $table [join {buffer master unit class start end end_pin start_clock end_clock launch_ps capture_ps slack_ps} "\t"]
set count 0
set unread 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -through $input -digits 1
  }
  set lines [split $text "\n"]

  # Read the two ends, their clocks, the pins at both ends and the clock network delays
  set start ""
  set end ""
  set start_kind ""
  set end_kind ""
  regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind
  regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $text -> end end_kind
  set start_clock [expr {[regexp {clocked by (\S+)} $start_kind -> clock] ? $clock : "none"}]
  set end_clock [expr {[regexp {clocked by (\S+)} $end_kind -> clock] ? $clock : "none"}]
  set launch ""
  set capture ""
  set slack ""
  set pins {}
  set arrived 0
  foreach line $lines {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay]} {
      if {$arrived} { set capture $delay } else { set launch $delay }
    }
    if {[regexp {data arrival time} $line]} { set arrived 1 }
    if {!$arrived && [regexp {[\^v] (\S+) \(} $line -> pin]} { lappend pins $pin }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {}
  }
  set end_pin [lindex $pins end]
  if {$start eq "" || $end eq "" || $slack eq ""} {
    incr unread
    puts "hold buffers: no path read through $name"
    continue
  }

  # Name the spine unit of the endpoint, or of the start where the end is a port
  set unit [lindex [split $end .] 0]
  if {[string match "*port*" $end_kind] || [string match u_slice* $end]} { set unit [lindex [split $start .] 0] }
  if {![string match u_* $unit]} { set unit "top" }
  puts $table [join [list $name [get_property $inst ref_name] $unit [path_class $start_kind $end_kind $start $end $end_pin $start_clock $end_clock] \
    $start $end $end_pin $start_clock $end_clock $launch $capture $slack] "\t"]
  incr count
}
close $table
puts "hold buffers: $count buffers classified into $out, $unread without a path"
if {$unread} { exit 1 }
