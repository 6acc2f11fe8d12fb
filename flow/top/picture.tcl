# mre_top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set root [pwd]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "9_detail_place"}]
set slice_lef $build/views/mre_slice.lef

# Read the layout as DEF, since this session can't read the placer's database
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $root/views/tsensor.lef
read_lef $slice_lef
read_def $build/$stage.def

# Draw the supply wires over the sensor band where a closer view is asked for
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -width 1600 $build/${stage}_detail.png
  puts "picture: wrote $build/${stage}_detail.png"
}

# Drop the supply wires in this scratch session, so that the cells show in the whole view
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -width 1600 $build/$stage.png
puts "picture: wrote $build/$stage.png"
