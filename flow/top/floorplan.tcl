# mre_top floorplan

source [file dirname [info script]]/settings.tcl

# Read the netlist
foreach lef $lefs { read_lef $lef }
load_libraries
read_verilog $build/synth.v
link_design $design
load_timing $sdc_func

# Measure the slice and the sensor from their views
set block_db [ord::get_db]
set slice_master [$block_db findMaster mre_slice]
set sensor_master [$block_db findMaster tsensor]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
puts "floorplan: slice $slice_width x $slice_height um, sensor [ord::dbu_to_microns [$sensor_master getWidth]] x [ord::dbu_to_microns [$sensor_master getHeight]] um"

# Size the die from two slice columns around the spine and two slices stacked in each
# Round the channel up to the row and track grid, so that the upper slices keep their pins on the top's tracks.
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set channel [snap_up $slice_channel $y_step]
set die_width [expr {2 * $edge_margin + 2 * $slice_width + $spine_width}]
set die_height [expr {2 * $edge_margin + 2 * $slice_height + $channel}]
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), spine %.3f um, channel %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine_width $channel]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# Save
save_stage 2_floorplan
