# mre_top layout settings

set design mre_top
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set root [pwd]
set sdc_func $root/constraints/mre_top.func.sdc
set sdc_shift $root/constraints/mre_top.shift.sdc
set vts {R L SL}

# Libraries, with the slice and the sensor as macros
set slice_lef $build/views/mre_slice.lef
set slice_libs [glob -nocomplain $build/views/mre_slice_*.lib]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $root/views/tsensor.lef $slice_lef

proc corner_libraries {corner} {
  global platform vts
  set files {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]] 0]
    }
  }
  return $files
}

# Read both corners
proc load_libraries {} {
  global root slice_libs
  define_corners slow fast
  foreach file [corner_libraries SS] { read_liberty -corner slow $file }
  read_liberty -corner slow $root/views/tsensor_ss.lib
  foreach file [corner_libraries FF] { read_liberty -corner fast $file }
  read_liberty -corner fast $root/views/tsensor_ff.lib
  foreach file $slice_libs {
    if {[string match *_slow.lib $file]} { read_liberty -corner slow $file }
    if {[string match *_fast.lib $file]} { read_liberty -corner fast $file }
  }
}

proc load_timing {sdc} {
  global platform dont_use
  read_sdc $sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Save a stage as database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "[string map {_ " "} [join [lrange [split $name _] 1 end] _]]: wrote $build/$name.odb"
}

# Cells the flow leaves alone
set dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Floorplan: edges on the row (0.270) and M4 track (0.048) grids in y, sites (0.054) and M5 tracks (0.048) in x
set x_step 0.432
set y_step 2.160
set edge_margin 2.160
set spine_width 64.800
set slice_channel 6.000
set sensor_keepout 4.000
set slice_halo 1.080
set tap_distance 25

# Pins
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set south_layers {M5 M7}
set west_layers {M4 M6}
set pin_length 0.240
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# Power grid
set strap_pitch 5.400
set slice_strap_pitch 10.800
set mesh_pitch 25.000
set mesh_center_pitch 12.500
set via67_cut_pitch {0.078 0.078}
set via89_cut_pitch {0.114 0.114}
set bump_pitch 50.000
set bump_pad 16.000

# Placement
set signal_layers M2-M7
set place_density 0.45
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
