# Top bump feed points

source [file dirname [info script]]/settings.tcl
read_db $build/5_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Centre the bump grid on the sensor, VDD pads west and VSS pads east of its middle
set sensor [[$block findInst u_sensor] getBBox]
set center_x [ord::dbu_to_microns [expr {([$sensor xMin] + [$sensor xMax]) / 2}]]
set center_y [ord::dbu_to_microns [expr {([$sensor yMin] + [$sensor yMax]) / 2}]]
set pad_offset [expr {$bump_pitch / 4}]
set half_pad [expr {$bump_pad / 2}]

# List the M9 straps of a net by their centre lines
proc m9_straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend found [list [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  return $found
}

# Put feed points on every strap of the pad's net under each pad, four along each strap
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
foreach net {VDD VSS} shift [list -$pad_offset $pad_offset] {
  set straps [m9_straps $net]
  set first_x [expr {$center_x + $shift - floor(($center_x + $shift - $half_pad) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$center_y - floor(($center_y - $half_pad) / $bump_pitch) * $bump_pitch}]
  for {set x $first_x} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $half_pad} continue
        foreach step {-6 -2 2 6} {
          set point_y [expr {$y + $step}]
          if {$point_y < $low || $point_y > $high} continue
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr fed
        }
      }
      if {!$fed} { error "bumps: $net pad at [format {%.1f %.1f} $x $y] has no M9 strap under it" }
      dict incr pads $net
    }
  }
}

# Write them as the sign-off configuration's power sources
set out [open $root/$bumps_file w]
puts $out "# $level bump feed points, written by flow/top/bumps.tcl (make top-bumps)"
puts $out ""
puts $out "# Each rail has a pad on a [format %.0f $bump_pitch] um grid, [format %.0f $bump_pad] um wide, fed at four points on each M9 strap of its net under it."
puts $out "# The grid is centred on the sensor, with one VDD and one VSS pad over it."
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join [dict get $points $net] ",\n  "],"
  puts $out "\]"
}
close $out
foreach net {VDD VSS} {
  puts "bumps: $net [dict get $pads $net] pads, [llength [dict get $points $net]] feed points"
}

# Count the cuts that join the M6 straps to the sensor's own M5 pins
set cuts 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia]} continue
    set box [$shape getBox]
    if {[$box xMin] >= [$sensor xMin] && [$box xMax] <= [$sensor xMax] && [$box yMin] >= [$sensor yMin] && [$box yMax] <= [$sensor yMax]} {
      incr cuts
    }
  }
}
puts "bumps: $cuts VDD vias over the sensor, wrote $root/$bumps_file"
