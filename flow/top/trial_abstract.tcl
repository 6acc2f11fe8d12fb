# Trial slice outline

set build $::env(BUILD_DIR)
set slice_build [file dirname $build]/mre_slice

# Write an abstract of the slice floorplan, pins and supply straps as they stand
read_db $slice_build/3_pdn.odb
file mkdir $build/trial
write_abstract_lef -bloat_occupied_layers $build/trial/mre_slice.lef
puts "trial: wrote $build/trial/mre_slice.lef"
