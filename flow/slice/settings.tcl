# Slice layout settings

set design mre_slice
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mre_slice"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set root [pwd]
set sdc_func $root/constraints/mre_slice.func.sdc
set sdc_shift $root/constraints/mre_slice.shift.sdc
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

# Read a database behind the tree, with the port budgets against the tree's mean arrival
proc load_built {odb} {
  global sdc_func
  load_libraries
  read_db $odb
  set ::clock_tree_built 1
  load_timing $sdc_func
  set_propagated_clock [all_clocks]
  free_scan_enable
  routing_layers
}

# Leave the scan enable free, so that repair also sees the shift paths into the scan inputs
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Extract the routed wires and time with them, through a SPEF file as the sign-off does
proc time_extracted {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# Report the insertion delay from the clock pin to the flops and SRAMs at each corner
proc report_insertion {stage} {
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set flops {}
    set srams {}
    dict for {pin time} $pins {
      if {[string match *u_macro/* [get_full_name $pin]]} { lappend srams $time } else { lappend flops $time }
    }
    foreach {kind values} [list flops $flops SRAMs $srams] {
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%s: insertion %-4s %-5s mean %.1f ps, %.1f to %.1f ps, spread %.1f ps over %d pins" $stage $corner $kind \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}] [llength $values]]
    }
  }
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

# Floorplan margins and pins, with the outline and the macro places in the level's own file
set core_margin 1.080
set macro_halo 1.080
set bank_gap 2.160
set pin_layer M4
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
set port_buffer BUFx4_ASAP7_75t_R
set scan_chains 8

# Macro names and pin order (south to north along the east edge)
set window_pattern *window*
set template_pattern *template*
set south_pins {scan_en cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata rst_n wake in_valid in_desc in_credit busy}
set north_pins {out_credit out_valid out_desc}

# Each chain's scan input and output stand together, at the height of the strip of flops that it stitches
set scan_ports {scan_in scan_out}

# Spare cells, placed after the scan chains are stitched
# Clusters are placed to a radius below the stated distance, because legalisation and repair move cells later.
set spare_vt R
set spare_mix {
  inv INVx1 4  buf BUFx2 2  nand2 NAND2x1 4  nor2 NOR2x1 4  and2 AND2x2 3  or2 OR2x2 3
  aoi21 AOI21x1 2  oai21 OAI21x1 2  ao22 AO22x1 2  aoi22 AOI22x1 1  oai22 OAI22x1 1
  xor2 XOR2x1 2  xnor2 XNOR2x1 1  dff DFFHQNx1 4
}
set spare_tie_high {nand2 and2 aoi21 oai21 ao22 aoi22 oai22}
set spare_radius 21
set spare_distance 28
set spare_row_width 4.32
set spare_rows 4
set spare_bin 1.08
set spare_halo $macro_halo
set spare_search 8
set spare_window {6.48 3.24}
set spare_cover_gaps {}
set spare_units {
  walker {u_walker.*}
  lookup {u_lookup.*}
  window_check {u_lookup.check_window*}
  rewriter {u_rewriter.*}
  registers {u_registers.*}
}
set spare_keepouts {}

# Clock tree in LVT buffers below the root gate
set sram_clock_pin clk
set clock_vt L
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 16
set clock_cluster_diameter 30
set sram_clock_driver BUFx4_ASAP7_75t_L
set sram_clock_cell BUFx2_ASAP7_75t_R
set sram_clock_step 20
set sram_clock_lead 80
set sram_clock_stages 12

# Timing repair after the tree, with margins for the flat run across both levels
set setup_margin 20
set hold_margin 10

# Routing, started in detail only from a global route without overflow and within this slack at SS
set route_adjustment 0.25
set route_iterations 50
set route_gate_slack -15
set detail_route_iterations 64

# Repair on the routed slice, with hold margin for the flat run across both levels
set eco_setup_margin 5
set eco_hold_margin 8

# Threshold recovery on the routed slice
# The flat run reads the slice's own paths as the slice does, and the sign-off reads them about 6 ps better than the
# flow's extraction, so 10 ps is kept on every path.
set recovery_margin 10

# Extra margin that recovery keeps on the paths from and to the ports, none unless the level asks for it
set recovery_port_margin 0

# Set the port budgets with extra delay on every data port, or back as the constraints give them with none
proc slice_port_budgets {extra} {
  set spine [at_mean_arrival clk]
  set inputs [delete_from_list [all_inputs] [get_ports clk]]
  set_input_delay {*}$spine -max [expr {400 + $extra}] $inputs
  set_output_delay {*}$spine -max [expr {400 + $extra}] [all_outputs]
  set_input_delay {*}$spine -max [expr {250 + $extra}] [get_ports {rst_n wake scan_en}]
}

# Fill with plain fillers, because decap cells placed after routing can break spacing to the wires
set fill_cells {}
foreach vt $vts { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# Level's outline, macro places, pins and the settings that it sets apart from these
set level_settings $root/flow/levels/$level.tcl
source $level_settings

# Options that only the present place-and-route tool takes
set cts_tool_options {}
set tool_settings $root/tools/hooks/slice_settings.tcl
if {[file exists $tool_settings]} { source $tool_settings }
