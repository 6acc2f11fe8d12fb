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
proc spare_clear {x y} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [expr {$left - $x}] 0 [expr {$right - $x}] 0 0 [expr {$bottom - $y}] 0 [expr {$top - $y}]]
    set best {}
    foreach {dx dy} $moves {
      if {$best eq "" || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1])} { set best [list $dx $dy] }
    }
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
  }
  return [list $x $y]
}

# Seed one cluster at the centroid of each unit's cells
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
  lappend centres [spare_clear [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts [format "spare cells: c%02d seeded at %s, %.1f %.1f um" [expr {[llength $centres] - 1}] $unit {*}[lindex $centres end]]
}

# Add clusters until every cell lies within the placement radius of one
# Each new cluster goes to the centroid of the uncovered cells around the farthest cell, which covers it.
set nearest {}
foreach cell $cells {
  set best Inf
  foreach centre $centres {
    set best [expr {min($best, hypot([lindex $cell 1] - [lindex $centre 0], [lindex $cell 2] - [lindex $centre 1]))}]
  }
  lappend nearest $best
}
while {1} {
  set far [tcl::mathfunc::max {*}$nearest]
  if {$far <= $spare_radius} break
  set index [lsearch -exact -real $nearest $far]
  lassign [lindex $cells $index] - far_x far_y
  set xs {}
  set ys {}
  foreach cell $cells distance $nearest {
    if {$distance > $spare_radius && hypot([lindex $cell 1] - $far_x, [lindex $cell 2] - $far_y) <= $spare_radius} {
      lappend xs [lindex $cell 1]
      lappend ys [lindex $cell 2]
    }
  }
  set centre [spare_clear [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {hypot([lindex $centre 0] - $far_x, [lindex $centre 1] - $far_y) > $spare_radius} { set centre [spare_clear $far_x $far_y] }
  lappend centres $centre
  set updated {}
  foreach cell $cells distance $nearest {
    lappend updated [expr {min($distance, hypot([lindex $cell 1] - [lindex $centre 0], [lindex $cell 2] - [lindex $centre 1]))}]
  }
  set nearest $updated
  puts [format "spare cells: c%02d added at %.1f %.1f um, for a cell %.1f um from the others" [expr {[llength $centres] - 1}] {*}$centre $far]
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
