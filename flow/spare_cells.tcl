# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the placed standard cells
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} { error "spare cells: $block already holds [$inst getName]" }
  set box [$inst getBBox]
  lappend cells [list [string map {\\ ""} [$inst getName]] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {[$master getWidth] * double([$master getHeight]) / [$block getDbUnitsPerMicron] ** 2}]]
}

# Keep cluster centres clear of the keep-out boxes around the named macros
set keepouts {}
foreach {name margin} $spare_keepouts {
  set box [[$block findInst $name] getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
}

# Map how full each bin of the core is, with macros and keep-outs counted as full
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bins_x [expr {int(ceil(($core_right - $core_left) / $spare_bin))}]
set bins_y [expr {int(ceil(($core_top - $core_bottom) / $spare_bin))}]
proc spare_bin_of {x y} {
  set column [expr {max(0, min($::bins_x - 1, int(($x - $::core_left) / $::spare_bin)))}]
  set row [expr {max(0, min($::bins_y - 1, int(($y - $::core_bottom) / $::spare_bin)))}]
  return [list $column $row]
}
array set spare_used {}
array set spare_closed {}
foreach cell $cells {
  set key [spare_bin_of [lindex $cell 1] [lindex $cell 2]]
  set spare_used($key) [expr {[info exists spare_used($key)] ? $spare_used($key) + [lindex $cell 3] : [lindex $cell 3]}]
}
set full [expr {$spare_bin * $spare_bin}]
for {set column 0} {$column < $bins_x} {incr column} {
  for {set row 0} {$row < $bins_y} {incr row} { set spare_closed([list $column $row]) 1 }
}

# Open the bins whose centre lies on a row, then close those under macros, their halos, blockages and keep-outs
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  lassign [spare_bin_of $left $bottom] first_column first_row
  lassign [spare_bin_of $right $top] last_column last_row
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x [expr {$core_left + ($column + 0.5) * $spare_bin}]
      set y [expr {$core_bottom + ($row + 0.5) * $spare_bin}]
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { unset -nocomplain spare_closed([list $column $row]) }
    }
  }
}
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $spare_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $spare_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $spare_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $spare_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lappend blocked {*}$keepouts
foreach box $blocked {
  lassign $box left bottom right top
  lassign [spare_bin_of $left $bottom] first_column first_row
  lassign [spare_bin_of $right $top] last_column last_row
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} { set spare_closed([list $column $row]) 1 }
  }
}

# Find the emptiest spot near a wanted place, so that the cluster pushes few cells aside
# The spot must stay within reach of the point that it is meant to cover, where one is given, and the search widens
# to the placement radius, and then to a single open bin, where macros leave no room nearby.
proc spare_spot {x y {cover {}} {search {}} {window {}}} {
  global spare_bin spare_search spare_window spare_radius spare_used spare_closed full
  if {$window eq ""} { set window $spare_window }
  set half_x [expr {int([lindex $window 0] / $spare_bin / 2)}]
  set half_y [expr {int([lindex $window 1] / $spare_bin / 2)}]
  if {$search eq ""} { set search $spare_search }
  set steps [expr {int($search / $spare_bin)}]
  lassign [spare_bin_of $x $y] centre_column centre_row
  set best {}
  for {set dx -$steps} {$dx <= $steps} {incr dx} {
    for {set dy -$steps} {$dy <= $steps} {incr dy} {
      if {hypot($dx, $dy) > $steps} continue
      set column [expr {$centre_column + $dx}]
      set row [expr {$centre_row + $dy}]
      if {$column - $half_x < 0 || $row - $half_y < 0 || $column + $half_x >= $::bins_x || $row + $half_y >= $::bins_y} continue
      set spot_x [expr {$::core_left + ($column + 0.5) * $spare_bin}]
      set spot_y [expr {$::core_bottom + ($row + 0.5) * $spare_bin}]
      if {[llength $cover] && hypot($spot_x - [lindex $cover 0], $spot_y - [lindex $cover 1]) > $spare_radius} continue
      set sum 0.0
      set open 1
      for {set i -$half_x} {$i <= $half_x} {incr i} {
        for {set j -$half_y} {$j <= $half_y} {incr j} {
          set key [list [expr {$column + $i}] [expr {$row + $j}]]
          if {[info exists spare_closed($key)]} { set open 0 }
          if {[info exists spare_used($key)]} { set sum [expr {$sum + $spare_used($key)}] }
        }
      }
      if {!$open} continue
      set density [expr {$sum / ((2 * $half_x + 1) * (2 * $half_y + 1) * $full)}]
      set cost [expr {$density + 0.01 * hypot($dx, $dy) * $spare_bin}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spot_x $spot_y $density] }
    }
  }
  if {$best eq ""} {
    if {$search < $spare_radius} { return [spare_spot $x $y $cover $spare_radius $window] }
    if {$window ne "0 0"} { return [spare_spot $x $y $cover $spare_radius {0 0}] }
    error [format "spare cells: no free spot within %.0f um of %.1f %.1f um" $search $x $y]
  }
  return [lrange $best 1 end]
}

# Seed one cluster beside each unit, at the emptiest spot near the centroid of its cells
set centres {}
foreach {unit patterns} $spare_units {
  set xs {}
  set ys {}
  foreach cell $cells {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $cell 0]]} {
        lappend xs [lindex $cell 1]
        lappend ys [lindex $cell 2]
        break
      }
    }
  }
  if {![llength $xs]} { error "spare cells: no cell of unit $unit matches $patterns" }
  set spot [spare_spot [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend centres [lrange $spot 0 1]
  puts [format "spare cells: c%02d seeded beside %s at %.1f %.1f um, %.0f%% full around it" [expr {[llength $centres] - 1}] \
    $unit {*}[lrange $spot 0 1] [expr {100 * [lindex $spot 2]}]]
}

# Cover the placed cells and the free rows between the named pairs of macros, where repair can put cells later
set points [lmap cell $cells { lrange $cell 1 2 }]
foreach {west east} $spare_cover_gaps {
  set left [ord::dbu_to_microns [[[$block findInst $west] getBBox] xMax]]
  set right [ord::dbu_to_microns [[[$block findInst $east] getBBox] xMin]]
  set bottom $core_bottom
  set top $core_top
  for {set x [expr {$left + $spare_bin / 2}]} {$x < $right} {set x [expr {$x + $spare_bin}]} {
    for {set y [expr {$bottom + $spare_bin / 2}]} {$y < $top} {set y [expr {$y + $spare_bin}]} {
      set key [spare_bin_of $x $y]
      if {[info exists spare_closed($key)]} continue
      lappend points [list $x $y]
    }
  }
}

# Add clusters until every point lies within the placement radius of one
# Each new cluster goes where it covers the most uncovered points among the places that cover the farthest one, counted
# in coarse bins, and then to the emptiest spot close by.
set nearest {}
foreach point $points {
  set best Inf
  foreach centre $centres {
    set best [expr {min($best, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
  }
  lappend nearest $best
}
set coarse [expr {2 * $spare_bin}]
set reach [expr {int(ceil($spare_radius / $coarse))}]
while {1} {
  set far [tcl::mathfunc::max {*}$nearest]
  if {$far <= $spare_radius} break
  set index [lsearch -exact -real $nearest $far]
  lassign [lindex $points $index] far_x far_y
  array unset uncovered
  foreach point $points distance $nearest {
    if {$distance <= $spare_radius} continue
    set key [list [expr {int(floor([lindex $point 0] / $coarse))}] [expr {int(floor([lindex $point 1] / $coarse))}]]
    set uncovered($key) [expr {[info exists uncovered($key)] ? $uncovered($key) + 1 : 1}]
  }
  set far_column [expr {int(floor($far_x / $coarse))}]
  set far_row [expr {int(floor($far_y / $coarse))}]
  set best {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set x [expr {($far_column + $dx + 0.5) * $coarse}]
      set y [expr {($far_row + $dy + 0.5) * $coarse}]
      if {hypot($x - $far_x, $y - $far_y) > $spare_radius - $coarse} continue
      if {[info exists spare_closed([spare_bin_of $x $y])]} continue
      set column [expr {$far_column + $dx}]
      set row [expr {$far_row + $dy}]
      set score 0
      for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
          set key [list [expr {$column + $i}] [expr {$row + $j}]]
          if {![info exists uncovered($key)] || hypot($i, $j) * $coarse > $spare_radius} continue
          incr score $uncovered($key)
        }
      }
      if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $x $y] }
    }
  }
  if {$best eq ""} { set best [list 0 $far_x $far_y] }
  set spot [spare_spot [lindex $best 1] [lindex $best 2] [list $far_x $far_y] $coarse]
  set centre [lrange $spot 0 1]
  lappend centres $centre
  set updated {}
  foreach point $points distance $nearest {
    lappend updated [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
  }
  set nearest $updated
  puts [format "spare cells: c%02d added at %.1f %.1f um, %.0f%% full around it, for a point %.1f um from the others" \
    [expr {[llength $centres] - 1}] {*}$centre [expr {100 * [lindex $spot 2]}] $far]
}

# Create each cluster with its two tie cells, every input tied and every output open
# The flops' clock and data pins go low, so that they draw no clock power. The functions in the high list take the
# other tie cell, so that the two tie nets share the pins.
set spares {}
set index 0
foreach centre $centres {
  set cluster [format c%02d $index]
  incr index
  set members {}
  foreach level {lo hi} {
    set tie [odb::dbInst_create $block [$db findMaster TIE[string toupper $level]x1_ASAP7_75t_$spare_vt] spare_${cluster}_tie${level}_0]
    set net [odb::dbNet_create $block spare_${cluster}_tie$level]
    [$tie findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
    set tie_net($level) $net
    lappend members $tie
  }
  foreach {function cell count} $spare_mix {
    set level [expr {$function in $spare_tie_high ? "hi" : "lo"}]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$spare_vt] spare_${cluster}_${function}_$number]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $tie_net($level) }
      }
      lappend members $inst
    }
  }

  # Stack the cluster in a few rows around its centre, for the legaliser to settle
  set row_height [ord::dbu_to_microns [[[lindex $members 0] getMaster] getHeight]]
  set x 0
  set row 0
  foreach inst $members {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$x + $width > $spare_row_width} { set x 0; incr row }
    $inst setLocation [ord::microns_to_dbu [expr {[lindex $centre 0] - $spare_row_width / 2 + $x}]] \
      [ord::microns_to_dbu [expr {[lindex $centre 1] + ($row - $spare_rows / 2.0) * $row_height}]]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  lappend spares {*}$members
}

# Keep every repair, resize and removal off the spares and their tie nets
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
global_connect

# Legalise, then fix the spares where they stand
detailed_placement
foreach inst $spares { $inst setPlacementStatus FIRM }

# Report the mix, the area share and the largest distance to a cluster centroid
set counts [dict create]
set spare_area 0.0
set positions [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / [$block getDbUnitsPerMicron] ** 2}]
  regexp {^spare_(c\d+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  dict lappend positions $cluster [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set logic_area 0.0
foreach cell $cells { set logic_area [expr {$logic_area + [lindex $cell 3]}] }
set centroids {}
dict for {cluster points} $positions {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend centroids [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts [format "spare cells: %s at %.1f %.1f um" $cluster {*}[lindex $centroids end]]
}
set largest 0.0
foreach cell $cells {
  set best Inf
  foreach centroid $centroids {
    set best [expr {min($best, hypot([lindex $cell 1] - [lindex $centroid 0], [lindex $cell 2] - [lindex $centroid 1]))}]
  }
  set largest [expr {max($largest, $best)}]
}
dict for {master count} $counts { puts [format "spare cells: %-22s %4d" $master $count] }
puts [format "spare cells: %d spares in %d clusters, %.1f um2, %.2f%% of the standard-cell area with them" [llength $spares] \
  [llength $centroids] $spare_area [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]]
puts [format "spare cells: largest distance from a cell to a cluster %.1f um (stated %.0f um)" $largest $spare_distance]
if {$largest > $spare_distance} { error "spare cells: a cell lies $largest um from the nearest cluster" }

# List the spares as placed, for the final check
set listing [open $build/reports/spare_cells.rpt w]
foreach inst $spares {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend inputs [[$term getMTerm] getName]=[[$term getNet] getName] }
  }
  puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] $inputs"
}
close $listing
