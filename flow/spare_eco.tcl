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
proc eco_pin {text line} {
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

proc eco_buffer {inst} {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

# Find a pin written as INSTANCE/PIN, or as FROM>TO for the input through which the signal of output FROM
# enters the gate that drives input TO, with buffers allowed on either side of that gate
proc eco_iterm {text line} {
  if {![regexp {^([^>]+)>([^>]+)$} $text -> from to]} { return [eco_pin $text $line] }
  set source [[eco_pin $from $line] getNet]
  set target [[eco_pin $to $line] getNet]
  if {$source eq "NULL" || $target eq "NULL"} { eco_fail "line $line: $text has an unconnected end" }
  set carried [list $source]
  for {set index 0} {$index < [llength $carried]} {incr index} {
    foreach iterm [[lindex $carried $index] getITerms] {
      if {[$iterm isInputSignal] && [eco_buffer [$iterm getInst]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend carried [$out getNet] }
        }
      }
    }
  }
  set driven [list $target]
  while {1} {
    set driver ""
    foreach iterm [[lindex $driven end] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![eco_buffer $driver]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    lappend driven [$input getNet]
  }
  set found {}
  foreach net $carried {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] in $driven} { lappend found $iterm }
      }
    }
  }
  if {[llength $found] != 1} { eco_fail "line $line: $text names [llength $found] pins, not one" }
  return [lindex $found 0]
}

# Read the fix file
# Lines: gate NAME FUNCTION PIN=NET ... [near=PIN], cut PIN, connect PIN NET, where a pin is INSTANCE/PIN or FROM>TO
# A net is a net name, pin:PIN for the net on a pin in the start database, or port:NAME for a port's net.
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
      set near ""
      foreach word [lrange $words 3 end] {
        if {[regexp {^near=(\S+)$} $word -> pin]} {
          set near [eco_iterm $pin $number]
          continue
        }
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} { eco_fail "line $number: $word is not PIN=NET" }
        dict set pins $pin $net
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins $number $near]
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

# Resolve pin: and port: nets against the start database, before anything is cut
proc eco_net_name {text line} {
  global pin_nets block
  if {[string match port:* $text]} {
    set bterm [$block findBTerm [string range $text 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { eco_fail "line $line: $text is no connected port" }
    return [[$bterm getNet] getName]
  }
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
  lappend resolved [list $name $function $names $line [lindex $gate 4]]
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

# List the pins that a net will have after the fix, each as a label, a point, whether it drives and whether it is a spare
# A cut pin leaves its old net, a connected pin joins its new one, and a spare counts once its gate is mapped.
set cut_names [lmap iterm $cuts { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
set spare_of [dict create]
set centre_distance [dict create]
proc eco_net_pins {name {skip ""}} {
  global block gates connects cut_names spare_of
  set pins {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[string match spare_* $inst]} continue
      if {[list $inst [[$iterm getMTerm] getName]] in $cut_names} continue
      lappend pins [list [eco_label $inst/[[$iterm getMTerm] getName]] [eco_center $iterm] [$iterm isOutputSignal] 0]
    }
    foreach bterm [$net getBTerms] { lappend pins [list "port [$bterm getName]" [eco_center $bterm] [expr {[$bterm getIoType] eq "INPUT"}] 0] }
  }
  foreach connect $connects {
    lassign $connect iterm target
    if {$target eq $name} { lappend pins [list [eco_label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [eco_center $iterm] 0 0] }
  }
  foreach gate $gates {
    lassign $gate gate_name function gate_pins
    if {$gate_name eq $skip || ![dict exists $spare_of $gate_name]} continue
    set spare [dict get $spare_of $gate_name]
    dict for {pin net} $gate_pins {
      if {$net eq $name} { lappend pins [list [$spare getName]/$pin [eco_center $spare] [regexp {^(Y|QN|Q)$} $pin] 1] }
    }
  }
  return $pins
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

proc eco_label {name} {
  string map {\\[ [ \\] ]} $name
}

# Find the farthest pin that a spare at a point joins
# An input joins its net at that net's nearest pin, and an output reaches every pin that reads it. As in placing the
# gates, other spares of the fix count only on a net without pins of the design, so a net that several read shows its full reach.
proc eco_farthest {name point} {
  global gates
  set gate [lsearch -exact -inline -index 0 $gates $name]
  set farthest [list 0.0 none]
  dict for {pin net} [lindex $gate 2] {
    set output [regexp {^(Y|QN|Q)$} $pin]
    set items [eco_net_pins $net $name]
    set design [lsearch -all -inline -index 3 $items 0]
    if {[llength $design]} { set items $design }
    set reach ""
    foreach item $items {
      lassign $item label place drives
      set distance [eco_distance $point $place]
      if {$output} {
        if {$drives} continue
        if {$reach eq "" || $distance > [lindex $reach 0]} { set reach [list $distance $label] }
      } elseif {$reach eq "" || $distance < [lindex $reach 0]} {
        set reach [list $distance $label]
      }
    }
    if {$reach ne "" && [lindex $reach 0] > [lindex $farthest 0]} { set farthest $reach }
  }
  return $farthest
}

# Map each gate onto the nearest free spare of its function
# A gate goes beside the pins that it drives, so that the long wires of a fix are driven by the design's own cells.
# Only a gate that drives no known pin goes by the nets that it reads, and only one that reads none by the gates mapped before it.
# The fix's other spares count only on a net that no pin of the design is on.
# A gate with near=PIN goes beside that pin, as a repeater beside a weak driver does.
foreach gate $gates {
  lassign $gate name function pins line near
  set sinks {}
  set sources {}
  set neighbours {}
  dict for {pin net} $pins {
    foreach other $gates {
      set other_name [lindex $other 0]
      if {$other_name eq $name || ![dict exists $spare_of $other_name]} continue
      if {$net in [dict values [lindex $other 2]]} { lappend neighbours [eco_center [dict get $spare_of $other_name]] }
    }
    set items [eco_net_pins $net $name]
    set design [lsearch -all -inline -index 3 $items 0]
    if {[llength $design]} { set items $design }
    set points {}
    foreach item $items {
      lassign $item label place drives
      if {[regexp {^(Y|QN|Q)$} $pin]} {
        if {!$drives} { lappend sinks $place }
      } else {
        lappend points $place
      }
    }
    if {[llength $points]} { lappend sources $points }
  }
  if {$near ne ""} {
    set anchor [eco_center $near]
  } elseif {[llength $sinks]} {
    set anchor [eco_mean $sinks]
  } elseif {[llength $sources]} {
    set target [eco_mean [concat {*}$sources]]
    set anchors {}
    foreach points $sources {
      set nearest [lindex $points 0]
      foreach point $points {
        if {[eco_distance $point $target] < [eco_distance $nearest $target]} { set nearest $point }
      }
      lappend anchors $nearest
    }
    set anchor [eco_mean $anchors]
  } elseif {[llength $neighbours]} {
    set anchor [eco_mean $neighbours]
  } else {
    eco_fail "gate $name (line $line): none of its nets has a placed pin to place it by"
  }

  # Take the nearest free spare within the plan's reach of the pins' centre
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
    lassign [eco_farthest $name [eco_center $best]] farthest label
    eco_fail [format "gate %s (line %d): the nearest free %s spare, %s, is %.1f um from its pins' centre, beyond the plan's %.1f um, and %.1f um from its farthest pin (%s)" \
      $name $line $function [$best getName] $best_distance $spare_reach $farthest $label]
  }
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
  dict set spare_of $name $best
  dict set centre_distance $name $best_distance
  lassign [eco_center $best] x y
  puts [format "eco: gate %-16s %-6s -> %-22s %-22s at (%.2f, %.2f) um, %.1f um from its pins' centre" \
    $name $function [$best getName] [[$best getMaster] getName] [eco_um $x] [eco_um $y] $best_distance]
}

# Report each spare's reach once every gate has its place
# The plan bounds the distance from the pins' centre, and the farthest pin is stated beside it.
set map_file [open $reports/spare_map.tsv w]
puts $map_file "gate\tfunction\tspare\tmaster\tx_um\ty_um\tcentre_distance_um\tfarthest_pin_um\tfarthest_pin"
set widest [list 0.0 none none]
set largest_centre [list 0.0 none]
foreach gate $gates {
  lassign $gate name function
  set spare [dict get $spare_of $name]
  lassign [eco_farthest $name [eco_center $spare]] farthest label
  set centre [dict get $centre_distance $name]
  lassign [eco_center $spare] x y
  puts [format "eco: reach %-16s %.1f um from its pins' centre, %.1f um to its farthest pin (%s)" $name $centre $farthest $label]
  puts $map_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%.1f\t%s" $name $function [$spare getName] [[$spare getMaster] getName] \
    [eco_um $x] [eco_um $y] $centre $farthest $label]
  if {$farthest > [lindex $widest 0]} { set widest [list $farthest $name $label] }
  if {$centre > [lindex $largest_centre 0]} { set largest_centre [list $centre $name] }
}
close $map_file
puts [format "eco: reach of the fix: at most %.1f um from a gate's pins' centre (%s, bound %.1f um), farthest pin %.1f um (%s, %s)" \
  [lindex $largest_centre 0] [lindex $largest_centre 1] $spare_reach {*}$widest]

# Rewire in an incremental global route
set touched [dict create]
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
# A net that one gate of the fix drives and another reads is made for whichever comes first.
set fix_outputs {}
foreach gate $gates {
  dict for {pin name_of_net} [lindex $gate 2] {
    if {[regexp {^(Y|QN|Q)$} $pin]} { lappend fix_outputs $name_of_net }
  }
}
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
    set net [eco_find_net $name_of_net $line [expr {$output || $name_of_net in $fix_outputs}]]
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
