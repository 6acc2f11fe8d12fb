# mre_slice layout settings

set design mre_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set root [pwd]
set sdc_func $root/constraints/mre_slice.func.sdc
set vts {R L SL}
set srams {fakeram7_256x32 fakeram_256x64 fakeram_256x128}

# Libraries
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $srams { lappend lefs $platform/lef/$sram.lef }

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

# Copy the typical SRAM views under a second name, because a library is read once for all corners
proc sram_copy {sram} {
  global platform build
  set copy $build/lib/${sram}_fast.lib
  if {![file exists $copy]} {
    file mkdir $build/lib
    set in [open $platform/lib/NLDM/$sram.lib]
    set text [read $in]
    close $in
    regsub {library\s*\(\s*[^)]+\)} $text "library (${sram}_fast)" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
  }
  return $copy
}

# Read both corners
proc load_libraries {} {
  global platform srams
  define_corners slow fast
  foreach file [corner_libraries SS] { read_liberty -corner slow $file }
  foreach sram $srams { read_liberty -corner slow $platform/lib/NLDM/$sram.lib }
  foreach file [corner_libraries FF] { read_liberty -corner fast $file }
  foreach sram $srams { read_liberty -corner fast [sram_copy $sram] }
}

# Read the constraints and wire values
proc load_timing {sdc} {
  global platform dont_use
  read_sdc $sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Cells the flow leaves alone
set dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Floorplan, with the outline on the row (0.270 um) and M4 track (0.048 um) grids in y
# and on the site (0.054 um) and M5 track (0.048 um) grids in x
set die_width 150.336
set die_height 136.080
set core_margin 1.080
set macro_halo 1.080
set walker_channel 16.200
set rewriter_channel 16.200
set pin_layer M4
set pin_band 0.80
set tap_distance 25

# Power grid
set strap_pitch 5.400
set sram_strap_pitch 2.160
set via56_cut_pitch {0.078 0.078}

# Placement, routed on M2 to M6 alone
proc routing_layers {} {
  set_routing_layers -signal M2-M6 -clock M2-M6
}
set place_density 0.60
set scan_chains 8

# Macro names and pin order (south to north along the east edge)
set window_pattern *window*
set template_pattern *template*
set south_pins {scan_en cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata rst_n wake in_valid in_desc in_credit busy}
set north_pins {out_credit out_valid out_desc}

# Each chain's scan input and output stand together, at the height of the strip of flops that it stitches
set scan_ports {scan_in scan_out}
