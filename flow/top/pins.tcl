# Top pin placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the spine and the west channel between the slices
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
set spine_llx [lindex [box_of u_slice0] 2]
set spine_urx [lindex [box_of u_slice2] 0]
set channel_low [lindex [box_of u_slice0] 3]
set channel_high [lindex [box_of u_slice1] 1]
puts [format "pins: spine %.3f to %.3f um, west channel %.3f to %.3f um" $spine_llx $spine_urx $channel_low $channel_high]

# List the bits of ports by name, lowest bit first
proc bits {name} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$term getName] -> - index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] [$term getName]]
    }
  }
  if {![llength $found]} { error "pins: no port $name" }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
proc group {names} {
  set pins {}
  foreach name $names {
    lassign [split $name :] port low high
    set found [bits $port]
    if {$low ne ""} { set found [lrange $found $low $high] }
    lappend pins {*}$found
  }
  return $pins
}

# Snap a coordinate to a track of the layer
proc on_track {layer value} {
  global track_pitch track_offset
  set pitch [dict get $track_pitch $layer]
  set offset [dict get $track_offset $layer]
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Spread pins evenly over a stretch of an edge, alternating between two layers
proc spread {pins edge low high layers} {
  global pin_length pin_width die_height
  set step [expr {($high - $low) / [llength $pins]}]
  set at [expr {$low + $step / 2}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer $at]
    set width [dict get $pin_width $layer]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer -location [list $position [expr {$pin_length / 2}]] -pin_size [list $width $pin_length]
    } elseif {$edge eq "north"} {
      place_pin -pin_name $pin -layer $layer -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list $width $pin_length]
    } else {
      place_pin -pin_name $pin -layer $layer -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length $width]
    }
    set at [expr {$at + $step}]
    incr index
  }
}

# Put the level's groups side by side under the spine on the south and north edges, in the order given
set edge_low [expr {$spine_llx + 1.0}]
set edge_high [expr {$spine_urx - 1.0}]
dict for {edge groups} $pin_groups {
  set lists [lmap names $groups { group $names }]
  set count [tcl::mathop::+ {*}[lmap pins $lists { llength $pins }]]
  set per_pin [expr {($edge_high - $edge_low) / $count}]
  set at $edge_low
  foreach pins $lists {
    set end [expr {$at + $per_pin * [llength $pins]}]
    spread $pins $edge $at $end $edge_layers
    set at $end
  }
  puts "pins: $count on the $edge edge, [format %.3f $per_pin] um apart"
}

# Put the scan and test pins and the register port on the west edge at the channel's mouth
set west [group {scan_en test_mode scan_in scan_out reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
spread $west west [expr {$channel_low + 0.2}] [expr {$channel_high - 0.2}] $west_layers
puts "pins: [llength $west] on the west edge between [format %.3f $channel_low] and [format %.3f $channel_high] um"

# Check that every port has a place
set open 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { incr open; puts "pins: $term [$term getName] not placed" }
}
if {$open} { error "pins: $open ports without a place" }

# Save
save_stage 4_pins
