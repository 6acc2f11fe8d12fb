# Metal-only ECO on spare cells

# The level's script has read its settings and the start database, and set spare_reach (um), eco_fix and eco_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc eco_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_um {dbu_value} {
  global dbu
  expr {$dbu_value / double($dbu)}
}

proc eco_distance {a b} {
  eco_um [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Find an instance pin written as INSTANCE/PIN
proc eco_iterm {text line} {
  global block
  set split [string last / $text]
  set name [string range $text 0 [expr {$split - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $name]] }
  if {$split < 1 || $inst eq "NULL"} { eco_fail "line $line: no instance for pin $text" }
  set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { eco_fail "line $line: no pin $text" }
  return $iterm
}

# Read the fix file
# Lines: gate NAME FUNCTION PIN=NET ..., cut INSTANCE/PIN, connect INSTANCE/PIN NET
# A net is a net name, or pin:INSTANCE/PIN for the net on that pin in the start database.
set gates {}
set cuts {}
set connects {}
set pin_nets [dict create]
set handle [open $eco_fix]
set number 0
while {[gets $handle text] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $text ""]]
  if {$text eq ""} continue
  set words [regexp -all -inline {\S+} $text]
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 4} { eco_fail "line $number: a gate needs a name, a function and its pins" }
      set pins [dict create]
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} { eco_fail "line $number: $word is not PIN=NET" }
        dict set pins $pin $net
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins $number]
    }
    cut {
      if {[llength $words] != 2} { eco_fail "line $number: cut takes one pin" }
      lappend cuts [eco_iterm [lindex $words 1] $number]
    }
    connect {
      if {[llength $words] != 3} { eco_fail "line $number: connect takes a pin and a net" }
      lappend connects [list [eco_iterm [lindex $words 1] $number] [lindex $words 2] $number]
    }
    default { eco_fail "line $number: unknown keyword [lindex $words 0]" }
  }
}
close $handle
puts "eco: [llength $gates] gates, [llength $cuts] cuts and [llength $connects] connections from $eco_fix"

# Resolve pin: nets against the start database, before anything is cut
proc eco_net_name {text line} {
  global pin_nets
  if {![string match pin:* $text]} { return $text }
  if {![dict exists $pin_nets $text]} {
    set net [[eco_iterm [string range $text 4 end] $line] getNet]
    if {$net eq "NULL"} { eco_fail "line $line: $text is on no net" }
    dict set pin_nets $text [$net getName]
  }
  dict get $pin_nets $text
}
set resolved {}
foreach gate $gates {
  lassign $gate name function pins line
  set names [dict create]
  dict for {pin net} $pins { dict set names $pin [eco_net_name $net $line] }
  lappend resolved [list $name $function $names $line]
}
set gates $resolved
set resolved {}
foreach connect $connects {
  lassign $connect iterm net line
  lappend resolved [list $iterm [eco_net_name $net $line] $line]
}
set connects $resolved

# Collect the free spares by name and master
# A spare is free while its output drives nothing and each input is on a spare tie cell's net.
set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster function index]} continue
  if {$function in {tielo tiehi}} continue
  incr spare_count
  set master [[$inst getMaster] getName]
  if {![string match -nocase ${function}* $master]} {
    puts "eco: [$inst getName] is a $master, not a $function, and is left alone"
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set free 0 }
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![regexp {^spare_.+_tie(lo|hi)_[0-9]+$} [[$other getInst] getName]]} { set free 0 }
    }
  }
  if {$free} { dict lappend spares $function $inst }
}
puts "eco: $spare_count spares in the database, free by function:"
dict for {function list} $spares { puts [format "eco:   %-6s %3d" $function [llength $list]] }

# Keep every cell's master and place, to show afterwards that the base layers are unchanged
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Locate the pins that a gate's spare will be wired to
# An input net counts by its pin nearest the gate's fixed sinks, since the new wire can join the net there.
set mapped [dict create]
proc eco_net_points {name} {
  global block mapped
  set points {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]] && ![dict exists $mapped [[$iterm getInst] getName]]} continue
      lappend points [eco_center $iterm]
    }
    foreach bterm [$net getBTerms] { lappend points [eco_center $bterm] }
  }
  return $points
}

proc eco_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Map each gate onto the nearest free spare of its function
# Its place is set by the design's own pins on its nets, and by gates mapped before it only where it has none.
set touched [dict create]
set spare_of [dict create]
set map_file [open $reports/spare_map.tsv w]
puts $map_file "gate\tfunction\tspare\tmaster\tx_um\ty_um\tdistance_um\tfarthest_pin_um"
foreach gate $gates {
  lassign $gate name function pins line
  set sinks {}
  set sources {}
  set neighbours {}
  dict for {pin net} $pins {
    foreach other $gates {
      set other_name [lindex $other 0]
      if {$other_name eq $name || ![dict exists $spare_of $other_name]} continue
      if {$net in [dict values [lindex $other 2]]} { lappend neighbours [eco_center [dict get $spare_of $other_name]] }
    }
    if {[regexp {^(Y|QN|Q)$} $pin]} {
      foreach connect $connects {
        lassign $connect iterm target
        if {$target eq $net} { lappend sinks [eco_center $iterm] }
      }
    } else {
      set points [eco_net_points $net]
      if {[llength $points]} { lappend sources $points }
    }
  }
  set anchors $sinks
  if {[llength $sinks]} {
    set target [eco_mean $sinks]
  } elseif {[llength $sources]} {
    set target [eco_mean [concat {*}$sources]]
  }
  foreach points $sources {
    set nearest [lindex $points 0]
    foreach point $points {
      if {[eco_distance $point $target] < [eco_distance $nearest $target]} { set nearest $point }
    }
    lappend anchors $nearest
  }
  if {![llength $anchors]} { set anchors $neighbours }
  if {![llength $anchors]} { eco_fail "gate $name (line $line): none of its nets has a placed pin to place it by" }
  set anchor [eco_mean $anchors]

  # Take the nearest free spare within the plan's reach
  if {![dict exists $spares $function] || ![llength [dict get $spares $function]]} {
    eco_fail "gate $name (line $line): no free spare of function $function is left"
  }
  set best ""
  foreach inst [dict get $spares $function] {
    set distance [eco_distance [eco_center $inst] $anchor]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best_distance > $spare_reach} {
    eco_fail [format "gate %s (line %d): the nearest free %s spare, %s, is %.1f um away, beyond the plan's %.1f um" \
      $name $line $function [$best getName] $best_distance $spare_reach]
  }
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
  dict set spare_of $name $best
  dict set mapped [$best getName] 1
  set farthest 0.0
  foreach point $anchors { set farthest [expr {max($farthest, [eco_distance [eco_center $best] $point])}] }
  lassign [eco_center $best] x y
  puts [format "eco: gate %-16s %-6s -> %-22s %-22s at (%.2f, %.2f) um, %.1f um from its pins' centre, farthest pin %.1f um" \
    $name $function [$best getName] [[$best getMaster] getName] [eco_um $x] [eco_um $y] $best_distance $farthest]
  puts $map_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%.1f" $name $function [$best getName] [[$best getMaster] getName] \
    [eco_um $x] [eco_um $y] $best_distance $farthest]
}
close $map_file

# Rewire in an incremental global route
set_global_routing_layer_adjustment $eco_layers $route_adjustment
global_route -start_incremental

proc eco_touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc eco_find_net {name line create} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {!$create} { eco_fail "line $line: no net $name" }
    set net [odb::dbNet_create $block $name]
    puts "eco: new net $name"
  }
  return $net
}

# Lift the spares' dont_touch while they are rewired, and set it again afterwards
set held {}
proc eco_release {object} {
  global held
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

# Take each spare off its tie nets and wire its pins
foreach gate $gates {
  lassign $gate name function pins line
  set inst [dict get $spare_of $name]
  eco_release $inst
  foreach iterm [$inst getITerms] { eco_release [$iterm getNet] }
  dict for {pin name_of_net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "gate $name (line $line): [[$inst getMaster] getName] has no pin $pin" }
    set output [$iterm isOutputSignal]
    if {$output && [$block findNet $name_of_net] ne "NULL" && [llength [[$block findNet $name_of_net] getITerms]] > 0} {
      foreach other [[$block findNet $name_of_net] getITerms] {
        if {[$other isOutputSignal]} { eco_fail "gate $name (line $line): net $name_of_net already has a driver" }
      }
    }
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_find_net $name_of_net $line $output]
    $iterm connect $net
    eco_touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $pins [[$iterm getMTerm] getName]]} {
      puts "eco: gate $name keeps [[$iterm getMTerm] getName] of [$inst getName] tied"
    }
  }
}

# Cut the old connections, then make the new ones
foreach iterm $cuts {
  eco_release [$iterm getNet]
  eco_touch [$iterm getNet]
  puts "eco: cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
  $iterm disconnect
}
foreach connect $connects {
  lassign $connect iterm name_of_net line
  if {[$iterm getNet] ne "NULL"} { eco_fail "line $line: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still connected, cut it first" }
  set net [eco_find_net $name_of_net $line 0]
  eco_release $net
  $iterm connect $net
  eco_touch $net
  puts "eco: connect [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $name_of_net"
}

foreach object $held { $object setDoNotTouch 1 }

# Remove the wires of every touched net, so that the router takes them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/spare_eco_congestion.rpt

# Route in detail, the sound wires kept as they are
detailed_route -output_drc $reports/spare_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# Check that no cell was added, removed, moved, resized or turned
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} { lappend changed "$name added"; continue }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { lappend changed "$name changed" }
}
if {[llength [$block getInsts]] != [dict size $cells]} { lappend changed "[expr {[dict size $cells] - [llength [$block getInsts]]}] removed" }
if {[llength $changed]} { eco_fail "the base layers changed: [lrange $changed 0 9]" }
puts "eco: base layers unchanged, [dict size $cells] cells in their places"

# Save before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco: wrote $build/final.odb, final.def and final.v"

# Check the wiring and the antenna rules, since no diode can be added
detailed_route -check_only -output_drc $reports/spare_eco_check.rpt
set handle [open $reports/spare_eco_check.rpt]
set text [read $handle]
close $handle
set markers [llength [regexp -all -inline -line {^\s*violation type} $text]]
if {$markers == 0 && [string trim $text] ne ""} { eco_fail "the router's check report is not in the form expected, see $reports/spare_eco_check.rpt" }
puts "eco: $markers router markers after the ECO"
check_antennas -report_file $reports/spare_eco_antenna.rpt
if {$markers > 0} { eco_fail "$markers router markers, see $reports/spare_eco_check.rpt" }
