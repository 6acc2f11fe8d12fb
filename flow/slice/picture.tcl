# mre_slice layout picture

source [file dirname [info script]]/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_detail_place"}]

# Read the layout as DEF, since this session can't read the placer's database
foreach lef $lefs { read_lef $lef }
read_def $build/$stage.def

# Draw the cells and macros, then the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
save_image -width 1600 $build/${stage}_grid.png
puts "picture: wrote $build/$stage.png and $build/${stage}_grid.png"
