# mre_top slice and sensor placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find the slices and the sensor by their masters
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
set slices [instances_of mre_slice]
set sensors [instances_of tsensor]
if {[llength $slices] != 4 || [llength $sensors] != 1} {
  error "macros: expected 4 slices and 1 sensor, found $slices | $sensors"
}
set sensor [lindex $sensors 0]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Place the left column in its own orientation and the right column mirrored, pins toward the spine
# Stack the upper slices as copies moved up, not flipped, so that their pins stay on the horizontal tracks.
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set channel [snap_up $slice_channel $y_step]
set west_x $core_llx
set east_x [expr {$core_llx + $slice_width + $spine_width}]
set south_y $core_lly
set north_y [expr {$core_lly + $slice_height + $channel}]
foreach name $slices x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $south_y $north_y] \
    orient {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Put the sensor at the spine's centre, where the engine runs hottest
proc snap {value step} { expr {round($value / $step) * $step} }
set spine_llx [expr {$west_x + $slice_width}]
set spine_urx $east_x
set sensor_master [[$block findInst $sensor] getMaster]
set sensor_width [ord::dbu_to_microns [$sensor_master getWidth]]
set sensor_height [ord::dbu_to_microns [$sensor_master getHeight]]
set sensor_x [snap [expr {($spine_llx + $spine_urx - $sensor_width) / 2}] $x_step]
set sensor_y [snap [expr {($core_lly + $core_ury - $sensor_height) / 2}] $y_step]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact

# Fix them and report where they stand
foreach name [concat $slices $sensor] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-10s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep rows in the spine only
# The west channel and the die margins carry port wires to the spine, and logic there would sit far from both.
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo
set spine_low [ord::microns_to_dbu [expr {$spine_llx + $slice_halo}]]
set spine_high [ord::microns_to_dbu [expr {$spine_urx - $slice_halo}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_low || [$box xMax] > $spine_high} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "macros: removed $removed row pieces outside the spine, [llength [$block getRows]] left"

# Keep cells 4 um clear of the sensor
set keepout [list [expr {$sensor_x - $sensor_keepout}] [expr {$sensor_y - $sensor_keepout}] \
  [expr {$sensor_x + $sensor_width + $sensor_keepout}] [expr {$sensor_y + $sensor_height + $sensor_keepout}]]
create_blockage -region $keepout

# Split the rows at the keep-out, so that taps and end caps stand outside it too
set removed 0
set keep_box [lmap value $keepout { ord::microns_to_dbu $value }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [lindex $keep_box 1] && [$box yMin] < [lindex $keep_box 3]} {
    set left [$box xMin]
    set right [$box xMax]
    if {$right > [lindex $keep_box 0] && $left < [lindex $keep_box 2]} {
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set y [$box yMin]
      set site_width [$site getWidth]
      odb::dbRow_destroy $row
      incr removed
      if {[lindex $keep_box 0] - $left >= 10 * $site_width} {
        set sites [expr {([lindex $keep_box 0] - $left) / $site_width}]
        odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $site_width
      }
      if {$right - [lindex $keep_box 2] >= 10 * $site_width} {
        set start [expr {$right - (($right - [lindex $keep_box 2]) / $site_width) * $site_width}]
        set sites [expr {($right - $start) / $site_width}]
        odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}
puts [format "macros: sensor keep-out %.3f %.3f %.3f %.3f, $removed rows split" {*}$keepout]

# Insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Save
save_stage 3_macros
